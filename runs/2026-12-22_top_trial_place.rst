.. ============================================================================
.. 2026-12-22_top_trial_place.rst    Top placed on the trial netlist
.. ============================================================================

=================================================
Run top-trial-place: dirchk_top through placement
=================================================

1 Setup
=======

The run took the top RTL at commit caa4bb8 (79 scan ports) through synthesis,
floorplan, power grid, scan swap, placement and stitching with ``make
top-place`` on 4 pinned threads. The eight partitions are macros with the
abstract of the placed partition of run port-trial-place, its Liberty views
written in one session a corner. The views' clock-tree arcs were removed,
because an unbuffered placed partition reports 0.6 to 2.7 ns of insertion on
its clock nets. Timing is at SS with ideal clocks and placement parasitics.
Every figure rests on the typical-only SRAM models and on these views, so all
are estimates.

2 Results
=========

The results of the run are given below.

.. table:: Placed top

   ================================ ==========================================
   figure                           value
   ================================ ==========================================
   die                              237.924 x 482.220 um (2.03:1)
   partition column                 x 4.03 to 162.47, 57.24 um pitch, R0
   leaf channel                     x 162.47 to 172.44 (10 um)
   SRAM column A (MY)               x 172.44 to 189.16
   spine                            x 189.16 to 221.20
   SRAM column B (R0)               x 221.20 to 237.92
   top's own cells                  24,664 synthesized, 27,657 placed
   scan chains                      6 x 721 to 722 (core_clk), 128 (fab_clk)
   ================================ ==========================================

Setup at SS per clock is given below. TNS is zero on every clock.

.. table:: Placed setup slack at SS

   =========== ==========
   clock       WNS (ps)
   =========== ==========
   core_clk    +1.7
   fab_clk     +134.6
   lnk_clk0    +10.0
   lnk_clk1    +2.9
   lnk_clk2    +46.0
   lnk_clk3    +211.7
   lnk_clk4    +183.5
   lnk_clk5    +179.5
   lnk_clk6    +348.5
   lnk_clk7    +372.4
   =========== ==========

The worst path is the leaf compare-and-pop loop of review finding DR-6: from
a partition's evt_data pin through the 40-bit timestamp compares to the
partition's evt_pop pin. The top uses 548 ps of it, against the planned 500.
The lines below are from the report of this run.

.. code-block:: text

     0.0 ^ u_port7/core_clk (dirchk_port)
   154.5 v u_port7/evt_data[73] (dirchk_port)
   ...
   713.1 ^ u_port6/evt_pop (dirchk_port)
   720.7   data required time
     7.6   slack (MET)

Leaves 0/1, 2/3, 4/5 and 6/7 have +1.7, +4.8, +56.0 and +7.6 ps. The path
from leaf 3 into middle node 1 has +2.6 ps.

3 Changes made on the way
=========================

Long nets are cut at 200 um after placement, since scan_out[5] missed by
68.5 ps over about 450 um of wire without it.

4 Open
======

The clock tree did not converge. A trial run balanced fab_clk to core_clk at
the crossing registers (527.8 ps against 517.6 ps), but hold repair then
found 3,553 failing endpoints, the worst -509 ps on merge registers fed by
the partitions' evt_data, still -464 ps after about 6,000 buffers, and was
stopped. The cause is not found yet. The placed-database check
(``make top-check``) fails because the shared partition view gives the
partitions' scan_clk pins no clock in functional mode and leaves 2,136
partition input pins unconstrained; the partition needs a view per mode.

.. image:: images/dirchk_top_trial_placed.png
   :width: 240
