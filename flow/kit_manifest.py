#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from pathlib import Path

SLVT_VIEW = re.compile(r"(^|_)(SLVT|SL)(_|\.)")
SLVT_LAYERS = {"SLVTN", "SLVTP"}
SET_UP_FILES = {"kit.json", "kit.tcl"}
KIT_FOLDER = "$KIT"

# INSTALLED FILES THAT THE REDUCED KIT LEAVES OUT, OTHER THAN SLVT
# The first rule that matches a path, relative to the platform folder, gives the reason.
UNUSED = [
    (r"(lib/NLDM|lef|gds)/asap7sc7p5t_.*_SRAM_", "SRAM threshold flavour: layout and synthesis take LVT and RVT cells only"),
    (r"lib/NLDM/asap7sc7p5t_DFF\w+_nldm_FAKE\.lib$", "placeholder timing of the multi-height flops, which the design does not use"),
    (r"lef/asap7sc7p5t_DF\w+\.lef$", "abstract of a multi-height flop, which the design does not use"),
    (r"(lib/NLDM|lef)/fake(ram|regfile)\w*\.(lib|lef)$", "memory macro that the design does not instantiate"),
    (r"verilog/stdcell/", "cell simulation model (RVT): simulations read it where it is installed, layout and timing "
                          "never"),
    (r"verilog/", "memory simulation model: the testbench has its own models of the two macros"),
    (r"yoSys/", "technology map of the stock synthesis script, which this flow does not run"),
    (r"drc/asap7\.lydrc$", "design rule deck: the reduced kit only removes views, so the deck applies unchanged"),
    (r"(openRoad/pdn/|openRoad/tapcell\.tcl$|openlane/|ram/)", "stock flow setting: the flow's own scripts set these steps"),
    (r"(config\.mk|constraints\.sdc|fastroute\.tcl|liberty_suppressions\.tcl|fakeram\.cfg|README\.md)$",
     "stock flow setting: the flow's own scripts set these steps"),
]


class CannotAccount(Exception):
    pass


def digest(data):
    return hashlib.sha256(data).hexdigest()


def kit_folder_pattern(kit_folder):
    # kit.json and kit.tcl name the kit folder as make_kit.py was given it, relative or absolute, and the KLayout
    # technology by its resolved path. The longest form is tried first, so that a relative form never matches inside
    # an absolute one.
    forms = {str(kit_folder), os.path.relpath(kit_folder), str(kit_folder.absolute()), str(kit_folder.resolve())}
    pattern = b"|".join(re.escape(form.encode()) for form in sorted(forms, key=len, reverse=True))
    return re.compile(rb"(?<![\w.~/-])(" + pattern + rb")(?=/)")


def generated_digest(kit_folder, name, pattern, placeholder):
    # Hashed with the kit folder written as KIT_FOLDER, so that the manifest does not depend on the build folder.
    data, count = pattern.subn(KIT_FOLDER.encode(), (kit_folder / name).read_bytes())
    if count:
        placeholder["files"].append(name)
    return digest(data)


def without_slvt_layers(text):
    # The technology LEF as the reduced kit must have it: the SLVT implant layers taken out, nothing else.
    kept, removed, skipping = [], [], None
    for line in text.splitlines(keepends=True):
        if skipping:
            if re.match(rf"\s*END\s+{skipping}\s*$", line):
                skipping = None
            continue
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match and match[1] in SLVT_LAYERS:
            skipping = match[1]
            removed.append(match[1])
            continue
        kept.append(line)
    return "".join(kept), removed


def how_made(installed, generated):
    # Copied, unpacked, or edited in a way that can be named; anything else cannot be accounted for.
    source, result = installed.read_bytes(), generated.read_bytes()
    if source == result:
        return "copied", []
    if installed.name.endswith(".gz") and gzip.decompress(source) == result:
        return "unpacked", []
    text, output = source.decode(errors="replace"), result.decode(errors="replace")
    if generated.suffix == ".lef":
        reduced, removed = without_slvt_layers(text)
        if reduced == output and set(removed) == SLVT_LAYERS:
            return "SLVT implant layers removed", sorted(removed)
    if generated.suffix == ".lyt":
        before, after = text.splitlines(), output.splitlines()
        if len(before) == len(after) and all(old == new or "<lef-files>" in new for old, new in zip(before, after)):
            return "LEF paths set to the reduced kit", []
    raise CannotAccount(f"{generated} differs from {installed} in a way that is not named")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--platform", type=Path, default=Path(os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        manifest = build(args)
    except (CannotAccount, OSError, ValueError, KeyError) as error:
        print(f"kit_manifest: FAIL ({error})")
        return 1
    args.out.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"kit_manifest: {len(manifest['kept'])} views kept, {len(manifest['removed'])} SLVT views removed "
          f"(and layers {' '.join(manifest['removed_layers'])}), {len(manifest['unused'])} other files left out, "
          f"in {args.out}")
    return 0


def build(args):
    if not args.platform.is_dir() or not (args.kit / "kit.json").is_file():
        raise CannotAccount(f"missing {args.platform} or {args.kit / 'kit.json'}")
    kit = json.loads((args.kit / "kit.json").read_text())
    platform = args.platform.resolve()
    pattern = kit_folder_pattern(args.kit)
    placeholder = {"text": KIT_FOLDER, "replaces": "the kit folder's path, relative, absolute or resolved",
                   "files": []}
    manifest = {"platform": str(args.platform), "generator": "flow/make_kit.py",
                "generator_sha256": digest(Path("flow/make_kit.py").read_bytes()),
                "kit_folder_placeholder": placeholder,
                "set_up": [], "kept": [], "removed": [], "removed_layers": [], "unused": []}

    # VIEWS THAT THE REDUCED KIT TOOK
    taken = {}
    for generated, source in kit["sources"].items():
        installed = Path(source["from"])
        path = args.kit / generated
        if not installed.is_file() or not path.is_file():
            raise CannotAccount(f"missing {installed if not installed.is_file() else path}")
        if not installed.resolve().is_relative_to(platform):
            raise CannotAccount(f"{installed} lies outside {args.platform}")
        checksum = digest(installed.read_bytes())
        if checksum != source["sha256"]:
            raise CannotAccount(f"{installed} has changed since the kit was built")
        if SLVT_VIEW.search(installed.name):
            raise CannotAccount(f"the reduced kit took the SLVT view {installed}")
        how, layers = how_made(installed, path)
        manifest["removed_layers"] += layers
        relative = installed.relative_to(args.platform) if installed.is_relative_to(args.platform) else installed
        entry = {"installed": str(relative), "sha256": checksum, "generated": generated,
                 "generated_sha256": generated_digest(args.kit, generated, pattern, placeholder), "how": how}
        if installed.is_symlink():
            # The file behind the link is accounted for by this entry.
            entry["link_to"] = os.readlink(installed)
        taken[str(relative)] = entry
        manifest["kept"].append(entry)
    if set(manifest["removed_layers"]) != SLVT_LAYERS:
        raise CannotAccount(f"the SLVT layers {sorted(SLVT_LAYERS)} were not found removed from the technology LEF")

    # FILES OF THE GENERATED SET-UP
    for path in sorted(args.kit.rglob("*")):
        if path.is_dir():
            continue
        name = str(path.relative_to(args.kit))
        if name in SET_UP_FILES:
            checksum = generated_digest(args.kit, name, pattern, placeholder)
            manifest["set_up"].append({"generated": name, "sha256": checksum})
        elif name not in kit["sources"]:
            raise CannotAccount(f"{path} is in the reduced kit but not in its kit.json")

    # EVERY OTHER INSTALLED FILE
    links = {str((args.platform / entry["installed"]).resolve()): entry["installed"]
             for entry in manifest["kept"] if "link_to" in entry}
    for path in sorted(args.platform.rglob("*")):
        relative = str(path.relative_to(args.platform))
        if path.is_dir() or relative in taken or str(path.resolve()) in links:
            continue
        entry = {"installed": relative, "sha256": digest(path.read_bytes())}
        if SLVT_VIEW.search(path.name):
            entry["reason"] = "SLVT view"
            manifest["removed"].append(entry)
        else:
            reason = next((reason for pattern, reason in UNUSED if re.search(pattern, relative)), None)
            if reason is None:
                raise CannotAccount(f"no rule accounts for the installed file {relative}")
            entry["reason"] = reason
            manifest["unused"].append(entry)
    return manifest


if __name__ == "__main__":
    sys.exit(main())
