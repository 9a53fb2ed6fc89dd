Grade placement 3: the frozen RTL
=================================

The grade's copy with both changes in their final form (``grade/rtl.patch``)
through the grade's placement stage (``make grade-run-place-repair``, 8
threads). The ``writable`` flop of each bank control now compares the head
line, the line behind it and the pushed line with the head word as it is and
after the replay, all from flops, and the late replay end, pop and push only
select. The change was proved equal to release 1.3's skid and bank controls
by ``make grade-skid-proof`` on this copy (k-induction and the bounded
check, both PASS, 564 s).

Synthesis gave 67,209 cells with 28,257 registers, 124 flops more than
release 1.3's RTL. The floorplan reports a starting utilization of 63.5%
(release 1.3's RTL at 800 ps: 63.3%; the 1.11 GHz part: 63.2%). All 126
spare clusters went in (1,638 cells), and the placed utilization is 65%.

.. list-table:: Setup at SS, ps
   :header-rows: 1

   * - Group
     - WNS before the repair
     - failing before
     - WNS after the repair
   * - Register file counters
     - +58.3
     - 0
     - +79.2
   * - Other core paths
     - -92.7
     - 12
     - +39.7
   * - Lane outputs and ready
     - -34.5
     - 1
     - +66.3
   * - Scheduler (grant loop)
     - +13.0
     - 0
     - +86.6
   * - APB crossings and registers
     - over +101
     - 0
     - +100.4
   * - Bank read to crossbar, port inputs, clock gate enables
     - over +101
     - 0
     - over +101
   * - all
     - -92.7 (TNS -857.7)
     - 13
     - +39.7 (TNS 0)

The repair resized 5,432 instances (1,432 up, 1,096 down, 2,904 to another
threshold voltage) on 21 failing endpoints.

Before the repair the worst paths were weak drivers that placement alone
never sizes. ``g_port[7].u_port.u_queue.head_stamp[8]`` to ``close_stamp[9]``
(-92.7 ps) starts with an ``INVx1`` that drives 14.6 fF at a 241 ps slew; the
close stamp select is not touched by the grade's changes. ``lane0_ready`` to
``done[2]`` (-34.5 ps) is the lane's load select of review case G3. The
worst ``writable`` input kept -7.2 ps (``replay_words[0]`` through the replayed
head word's adder), against -43.6 ps in run grade-place-2. The skid's pointer
and count paths, the limiting paths of release 1.3's layout, no longer appear
among the failing endpoints.

After the repair the worst path is the skid count into ``writable``
(+39.7 ps), and the lane ready paths keep +66.3 ps. The free line count of
run grade-place-1 is no longer among the endpoints under +101 ps after the
repair, so it needed no RTL change.

The grade's RTL was frozen on this run: WNS at the end of the placement stage
is at least 0 ps. The same RTL through the tree, routing and the final repair
ended at +32.8 ps of setup at SS and +9.3 ps of hold at FF by the flow's own
timing, with the final repair's hold floor at 10 ps.
