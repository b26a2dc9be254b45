.. ============================================================================
.. 2026-12-23_top_closure.rst  Top closure by class, runs 4 and 5
.. ============================================================================

==============================================
Runs top-routed-4 and top-routed-5: dirchk_top
==============================================

1 Causes
========

The databases and sign-off reports of run top-routed-3 were read class by
class. The causes found are given below.

.. table:: Causes in run top-routed-3

   ============================ ===================================================================
   class                        cause
   ============================ ===================================================================
   fab_clk to core_clk setup    u_ahb.address[7:5] selects the counter into u_ahb_core.cnt_value,
   (-62.9 ps, 54 endpoints)     930 ps of logic timed in one core cycle, although the slave samples
                                cnt_value two fab_clk edges after it loads the link number
   shift hold on AHB inputs     fab_clk on the north edge: scan_clk reached the fab_clk mux 185 ps
   (-176 ps)                    after the core_clk mux, then passed the fab_clk delay chain
   flat shift hold (-73 ps)     AHB inputs and verdict outputs, both port budgets (the tester holds
                                the inputs and does not strobe the outputs while shifting)
   core_clk skew (126.7 ps)     each bank's clock gate balanced as a plain sink, without the 90 to
                                145 ps of tree below it, so gated registers came 20 to 100 ps
                                before the free tree; partitions about 45 ps before it
   SRAM clock lead (-21 to      the SRAMs' BUFx12 replaced a leaf stage on the free tree, while the
   -71 ps)                      registers that launch their inputs sit on the earlier gated trees
   hold buffers (7,453,         mostly SRAM inputs (about 58 %), the core-to-fab counter crossing
   12.1 %)                      and AHB read data in shift mode, partition scan inputs
   slew (19 pins, 576 ps)       scan links from the south pins to the partitions' scan pins ran up
                                to 280 um sideways, and the channels between partitions had no
                                rows for repeaters
   ============================ ===================================================================

The hold-buffer count of the first version of the top-routed-3 record was
wrong, and that record now says so.

2 Fixes
=======

* Counter read: a multicycle path of 3 from u_ahb.address[7:5] to
  u_ahb_core.cnt_value, proved by the formal check check-ahb-hold, which
  also fails on a slave that samples one cycle early (commit 4bd774a).
* Shift mode: AHB inputs held 1 ns after the scan_clk edge and functional
  outputs allowed to change 1 ns before it, since the tester holds the one
  and does not strobe the other (commits 8514415 and 61eeec6).
* fab_clk beside core_clk on the east edge (commit d11814b).
* Clock balancing after the tree is built (commits 7c9769c and b29d96b): the
  free register tree gives up root delay buffers until it meets the
  partitions' registers, early clock gates and partition pins are delayed,
  and each SRAM's clock buffer moves up the tree until the SRAM leads its
  launching registers by at least 50 ps.
* Scan pins straight under the partitions' own pins, and rows in the
  channels between partitions (commit 0b9c92a).

Run top-routed-4 took the first four fixes and the first SRAM rule (lead
over the registers on the tap net), run top-routed-5 all of them.

3 Runs
======

Run top-routed-4: flow at commit 7c9769c, 8 threads, synthesis to GDS in
83 minutes, then ``signoff run --only slack,electrical,clocks`` at commit
237da57. Run top-routed-5: flow at commit b29d96b, 8 threads, synthesis to
GDS in 68 minutes, router markers 0 after the last round and no global-route
overflow, then the sign-off command whole with ``-j 10 --record`` and the
project's checks. The partition was rebuilt from its floorplan on the same
inputs at the start of this work and came out with the same routed
database (the router's checksum 93e861215e70 both times), and its whole run
gave SIGNOFF PASS again (run port-signoff-6, commit 0899f4b, 27 passed,
figures equal to those of run port-signoff-5).

.. table:: Top before and after

   ============================== ================ ================ ================
   figure                         top-routed-3     top-routed-4     top-routed-5
   ============================== ================ ================ ================
   func setup SS (sign-off)       -62.9 ps         -30.0 ps         -46.3 ps
   setup endpoints missing, SS    54               122              165
   func hold SS / TT / FF,        +5.8 / +9.6 /    -7.8 / -3.2 /    -15.6 / -9.5 /
   link inputs left out           -14.6 ps         -10.8 ps         -11.7 ps
   shift hold SS                  -176 ps          -7.8 ps          -38.7 ps
   slew pins over, SS             19 (576 ps)      20 (425 ps)      18 (420 ps)
   hold buffers                   7,453            4,974            1,984
   hold-buffer share              12.1 %           8.46 %           3.53 %
   SLVT share                     9.69 %           10.47 %          11.43 %
   core_clk skew SS, own sinks    126.7 ps         not measured     111.6 ps
   core_clk skew FF, own sinks    73.2 ps          not measured     99.7 ps
   fab_clk against core_clk SS    29.3 ps          not measured     88.0 ps
   SRAM lead SS                   -71.2 to -20.6   not measured     27.0 to 65.2 ps
   static IR drop VDD             0.73 %           not measured     2.86 %
   flat func hold SS / TT / FF    -14.4 / -6.7 /   not measured     +7.4 / +7.4 /
                                  -14.6 ps                          +2.8 ps
   ============================== ================ ================ ================

The link inputs' functional hold (-215, -157 and -128 ps) is the same in
every run and stands under the tool row. The first whole run of
top-routed-5 gave the shift-mode minimum output delay of the functional
outputs the wrong sign (-1000 ps asks for hold after the edge) and missed
output hold by 903 ps. The constraint was corrected (commit f94dec1) and the
whole run was repeated on the same layout with ``--record`` at commit
171c4c2. Its last line:

::

   SIGNOFF OPEN dirchk_top (not signed off): 25 passed; open: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record

4 What the runs show
====================

* The counter-read multicycle path and the AHB shift budget removed both of
  their misses. The setup miss is now in the merge leaves (g_leaf[3], from
  take_a_last through the event select, 165 endpoints), -30.0 ps in run
  top-routed-4 and -46.3 ps in run top-routed-5.
* Hold buffers fell from 7,453 to 1,984, most of the fall at the SRAM inputs
  and in shift mode, and the share is 3.53 %.
* The partition scan links pass the slew limit. The 18 pins that still fail
  are in the spine, on the top's own core chains and logic.
* The rows between partitions brought an IR-drop miss: the partitions block
  the M5 straps, so those rails are fed only from their ends, and a
  repeater at (136.2, 230.9) sees 2.86 %. The next run needs straps for
  those rows, or the rows must go and the scan links keep their repeaters
  at the column's edges.
* The balancing works on the flow's placement estimate and missed after
  routing: fab_clk against core_clk is 88 ps at SS, the core_clk skew is
  111.6 ps, and one SRAM leads by only 27 ps. The straight scan links also
  left less wire than the scan inputs' 20 ps budgets need (-38.7 ps in
  shift at SS). These are the next causes to take, with the balancing
  measured after global routing and hold buffers by ECO on the routed
  database.
* One register clock pin in bank 3 reaches 120.6 ps of clock slew at TT.

The layout of run top-routed-5 is shown in
runs/images/dirchk_top_routed5.png. The figures of the sign-off run are in
runs/signoff.csv.
