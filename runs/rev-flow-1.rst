Rev flow 1: release 1.4's first layout
======================================

Release 2.1's RTL, synthesized and laid out at 900.9 ps with release 1.0's
flow in release 1.4's tree (``make rev-run-check-final``, eight threads), on
release 2.1's floorplan, pins and spare grid, with the 1.11 GHz functional
constraints. The run started from an empty build folder of the tree and took
about 20 minutes through the route check.

==============================  =========================================
stage                           result
==============================  =========================================
synthesis                       72,721 cells, 28,697 registers, 35,722.6 um2;
                                the tool's estimate met 901 ps with 1 ps
floorplan                       starting utilization 64.6% (ceiling 65%)
placement                       worst setup slack +16.8 ps at SS
spares                          1,638 cells in 126 clusters on release 1.2's
                                grid, +0.00 ps
placement repair                +31.5 ps at SS
clock tree and its repair       +31.95 ps setup, +9.93 ps hold at SS,
                                +5.08 ps hold at FF
global route                    overflow fell from 359 to 12 tracks over the
                                router's passes, no edge short of tracks
detailed route and final repair setup +69.57 ps at SS, hold +20.00 ps at SS
                                and +9.63 ps at FF, 0 router markers
route check                     PASS, 0 items
==============================  =========================================

Against release 2.1 at 800 ps (72,871 cells), synthesis at 900.9 ps gives
150 cells fewer and the same starting utilization, so the floorplan and
spare grid of the grade serve unchanged. Timing closes with room at every
stage, so no setting was changed and the run became release 1.4's layout.
