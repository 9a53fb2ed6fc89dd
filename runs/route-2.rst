Routing 2: macro gaps and reset pin delays
==========================================

Routing 1 left 17 router markers and three unconstrained endpoints, which the
route check failed::

  route.drc  17 router markers
  route.unconstrained.func  3 endpoints (u_core_reset.stage1, u_apb_reset.stage1, u_bridge_reset.stage1)

Six markers stood between back-to-back bank pairs, whose M4 obstructions were
40 nm apart where wide M4 needs 72 nm. Eleven came from the descriptor macros,
which abutted their banks with the first ``rd_out`` pin 60 nm from the shared
edge. We moved the pairs 88 nm apart (one more M5 track, so the pins stay on
track) and each descriptor macro 192 nm (four M4 tracks) from its bank.

The reset pins had a maximum delay but no input delay, so no path started at
them and the first stages of the three reset synchronizers were unconstrained.
They now carry a nominal input delay on ``clk_core``; the maximum delays still
bound them.

=====================  ===========  ===========
                       routing 1    routing 2
=====================  ===========  ===========
router markers         17           0
unconstrained ends     3            0
setup WNS, SS func     +49.6 ps     +38.8 ps
hold WNS, FF           +1.3 ps      +0.7 ps
overflow               0            0
route check            FAIL         PASS
=====================  ===========  ===========

The placement moved with the floorplan, so the slack moved too. FF hold keeps
under a picosecond of margin on a scan link into a read register, which the
first full sign-off run then confirmed with 0.3 ps.
