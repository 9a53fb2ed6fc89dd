#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAVOURS = (("LVT", "L"), ("RVT", "R"))
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
MACROS = ("fakeram_256x128", "fakeram7_64x28")
TECH_LEF = "asap7_tech_1x_201209.lef"
SLVT_LAYERS = ("SLVTN", "SLVTP")


def fail(message):
    print(f"make_kit: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def source(platform, *parts):
    path = platform.joinpath(*parts)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def tech_lef_without_slvt(text):
    # Drop the SLVT implant layers; every other layer and via stays as the kit has it.
    kept, removed = [], []
    lines = iter(text.splitlines(keepends=True))
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match and match[1] in SLVT_LAYERS:
            removed.append(match[1])
            for inner in lines:
                if re.match(rf"\s*END\s+{match[1]}\s*$", inner):
                    break
            else:
                fail(f"layer {match[1]} has no END in the technology LEF")
            continue
        kept.append(line)
    if sorted(removed) != sorted(SLVT_LAYERS):
        fail(f"expected layers {SLVT_LAYERS} in the technology LEF, found {removed}")
    return "".join(kept)


def liberty_source(platform, group, flavour, corner, stamp):
    stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}.lib"
    packed = platform / "lib" / "NLDM" / (stem + ".gz")
    return stem, packed if packed.exists() else source(platform, "lib", "NLDM", stem)


def inputs(platform):
    paths = [source(platform, "lef", TECH_LEF)]
    paths += [source(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for _, tag in FLAVOURS]
    paths += [source(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for _, tag in FLAVOURS]
    paths += [liberty_source(platform, group, flavour, corner, stamp)[1]
              for corner in CORNERS for flavour, _ in FLAVOURS for group, stamp in GROUPS]
    paths += [source(platform, folder, f"{macro}.{kind}") for macro in MACROS
              for folder, kind in (("lef", "lef"), ("lib/NLDM", "lib"))]
    paths += [source(platform, *parts) for parts in (("setRC.tcl",), ("rcx_patterns.rules",), ("openRoad", "make_tracks.tcl"),
                                                      ("KLayout", "asap7.lyp"), ("KLayout", "asap7.lyt"))]
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--list-inputs", action="store_true", help="print the platform files that are read, and stop")
    args = parser.parse_args()
    platform, out = Path(args.platform), Path(args.out)
    if not platform.is_dir():
        fail(f"no platform folder {platform}")
    if args.list_inputs:
        print("\n".join(str(path) for path in inputs(platform)))
        return

    staging = out.with_name(out.name + ".tmp")
    shutil.rmtree(staging, ignore_errors=True)
    for folder in ("lef", "gds", "macros", "rc", "klayout", *(f"lib/{corner}" for corner in CORNERS)):
        (staging / folder).mkdir(parents=True)
    manifest = {"sources": {}, "tech_lef": "", "cell_lef": [], "gds": [], "lib": {}, "macro_lef": [], "macro_lib": []}

    def take(src, dst, text=None):
        manifest["sources"][str(dst.relative_to(staging))] = {"from": str(src), "sha256": digest(src)}
        if text is None:
            shutil.copyfile(src, dst)
        else:
            dst.write_text(text)
        return str(out / dst.relative_to(staging))

    # TECHNOLOGY AND CELL LEF
    tech = source(platform, "lef", TECH_LEF)
    manifest["tech_lef"] = take(tech, staging / "lef" / TECH_LEF, tech_lef_without_slvt(tech.read_text()))
    for _, tag in FLAVOURS:
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        manifest["cell_lef"].append(take(source(platform, "lef", name), staging / "lef" / name))

    # CELL LAYOUT
    for _, tag in FLAVOURS:
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        manifest["gds"].append(take(source(platform, "gds", name), staging / "gds" / name))

    # LIBERTY BY CORNER, LVT FIRST
    for corner in CORNERS:
        manifest["lib"][corner] = []
        for flavour, _ in FLAVOURS:
            for group, stamp in GROUPS:
                stem, src = liberty_source(platform, group, flavour, corner, stamp)
                dst = staging / "lib" / corner / stem
                if src.suffix == ".gz":
                    with gzip.open(src, "rt") as stream:
                        manifest["lib"][corner].append(take(src, dst, stream.read()))
                else:
                    manifest["lib"][corner].append(take(src, dst))

    # MEMORY MACROS
    for macro in MACROS:
        manifest["macro_lef"].append(take(source(platform, "lef", f"{macro}.lef"), staging / "macros" / f"{macro}.lef"))
        manifest["macro_lib"].append(take(source(platform, "lib/NLDM", f"{macro}.lib"), staging / "macros" / f"{macro}.lib"))

    # EXTRACTION AND STREAM-OUT
    manifest["set_rc"] = take(source(platform, "setRC.tcl"), staging / "rc" / "setRC.tcl")
    manifest["rcx_rules"] = take(source(platform, "rcx_patterns.rules"), staging / "rc" / "rcx_patterns.rules")
    manifest["tracks"] = take(source(platform, "openRoad", "make_tracks.tcl"), staging / "rc" / "make_tracks.tcl")
    layer_props = source(platform, "KLayout", "asap7.lyp")
    manifest["klayout_lyp"] = take(layer_props, staging / "klayout" / "asap7.lyp")
    technology = source(platform, "KLayout", "asap7.lyt")
    lefs = [Path(manifest["tech_lef"]).resolve()] + [Path(lef).resolve() for lef in manifest["cell_lef"] + manifest["macro_lef"]]
    text, count = re.subn(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs),
                          technology.read_text(), count=1)
    if count != 1:
        fail(f"no lef-files entry in {technology}")
    manifest["klayout_lyt"] = take(technology, staging / "klayout" / "asap7.lyt", text)

    # TCL VIEW OF THE SET-UP
    tcl = [f"set kit_tech_lef {manifest['tech_lef']}",
           f"set kit_cell_lefs {{{' '.join(manifest['cell_lef'])}}}",
           f"set kit_macro_lefs {{{' '.join(manifest['macro_lef'])}}}",
           f"set kit_macro_libs {{{' '.join(manifest['macro_lib'])}}}",
           f"set kit_set_rc {manifest['set_rc']}",
           f"set kit_rcx_rules {manifest['rcx_rules']}",
           f"set kit_tracks {manifest['tracks']}"]
    tcl += [f"set kit_libs({corner}) {{{' '.join(manifest['lib'][corner])}}}" for corner in CORNERS]
    (staging / "kit.tcl").write_text("\n".join(tcl) + "\n")
    (staging / "kit.json").write_text(json.dumps(manifest, indent=1) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"make_kit: {len(manifest['sources'])} files in {out}")


if __name__ == "__main__":
    main()
