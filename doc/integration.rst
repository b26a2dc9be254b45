.. ============================================================================
.. integration.rst          Notes for the team that places the block
.. ============================================================================

==================================
Atrium-DIRCHK Integration Notes
==================================

1 Block
=======

dirchk_top is a hard macro of 237.924 x 482.220 um in ASAP7, routed on M1 to
M7. Eight copies of the port partition dirchk_port (u_port0 to u_port7) are
stacked along its west edge, one for each host link, and thirteen SRAMs stand
in two columns to their east. Link records enter on the west edge, verdicts
leave on the east edge, the AHB-Lite slave and the fab_clk domain sit at the
north end, and the scan ports are on the south edge. The supply is brought in
on M7 straps over the whole block.

The block is not signed off. The partition passes its own sign-off run, and
the top's open items are listed in section 10. Every figure below names the
run it comes from. Figures of run release-5, the release run of release
1.0 (commit de067ec), are the latest; each equals run release-4's. The mean
arrivals and the worst view arcs of section 6 were read on run release-5's
final databases and views by ``make handoff`` at commit 1932693.

2 Hand-Off Views
================

2.1 Files
---------

``make handoff`` collects the views of both levels into build/handoff, one
folder per level. It reads each level's final database as it stands and runs
no flow stage, so it follows ``make signoff`` or the stages up to top-gds.
It fails when any listed file is missing or empty, lists the files, and
writes their checksums to build/handoff/SHA256SUMS, the insertion table of
section 5.2 to build/handoff/insertion.rst, and the mean arrival and worst
arc tables of section 6 to build/handoff/arrival.rst and arcs.rst. On the
final databases of runs top-routed-3 and port-routed it took 1.5 minutes
with two threads, nearly all of it in the top's three view sessions (run
handoff-1). On those of run release-5 it took 3 minutes at commit de067ec,
beside that run's partition sign-off run, and 5 minutes at commit 1932693,
which adds the twelve mean arrival sessions (the top's views being already
written). The files
of one level are given below, with LEVEL standing for dirchk_top or
dirchk_port.

.. table:: Hand-off files of one level

   ======================== ==============================================================
   file                     content
   ======================== ==============================================================
   LEVEL.gds                merged layout of the final stage
   LEVEL.lef                abstract with pins, blockages and supply pins
   LEVEL_slow.lib           timing view at SS (0.63 V, 100 C)
   LEVEL_typ.lib            timing view at TT (0.70 V, 25 C)
   LEVEL_fast.lib           timing view at FF (0.77 V, 0 C)
   LEVEL.v                  netlist of the final stage, with scan and clock trees
   LEVEL.spef               parasitics extracted from the routed layout
   LEVEL.func.sdc           constraints of the functional mode
   LEVEL.shift.sdc          constraints of the scan shift mode
   ======================== ==============================================================

The top's layout contains the partitions' layout. The SRAMs are instances of
the kit's fakeram macros, which are empty cells in the GDS because the kit
has no layout for them (section 9). The partition's files are needed only
to time or check the block flat, since the top already holds its eight
copies.

2.2 How the views are written
-----------------------------

The partition's LEF and Liberty files handed off are the same files that the
top is built on. They are copied unchanged from build/dirchk_top/port_views,
where the top-port-views target writes them from the partition's final
database and SPEF, and they are not characterized a second time.

The top's views are written by ``do-generate_abstract`` of
OpenROAD-flow-scripts from its final database and SPEF, in one session for
each corner. A session with several corners loaded gives every view the slow
clock to output. Each corner reads the kit's cells of that corner, the
partition view of the same corner and the SRAMs' typical view. Both levels
are characterized with the SDC of the flow, in which test_mode and scan_en
are free and scan_clk is defined beside the functional clocks, so one view
serves both modes.

The SDC is read without its set_driving_cell lines at both levels, because
write_timing_model counts an input's driving cell into every arc from that
input, the clock ports included. The top's view reads the flow SDC again
rather than the SDC of its final stage. The final SDC also holds the hold
false path that the tree stage puts on the link inputs, and a view written
from it had no hold arc on any link data input (run handoff-1).

2.3 Limits of the views
-----------------------

The following limits apply to the views:

* Setup and hold arcs are single values, and clock to output is indexed by
  load only. The partition's setup arcs of cnt_sel, evt_pop and core_rst_n
  are written at 40 ps of input slew and those pins carry max_transition
  40 ps, which the chip must keep. Every other arc is written at zero input
  slew. write_timing_model sets the SDC's derates aside (a partition
  view written with and without them came out the same), so the views carry
  no OCV and the chip's own derates apply.
* The top's view times through the partition views and the SRAMs' typical
  view. Its figures are estimates (section 9).
* The sign-off command does not compare a block's Liberty with its layout.
  The flat timing check (Project Checks, section 8) times both netlists with
  their SPEFs instead.
* Both SDC files source the sign-off command's /opt/signoff/sdc.tcl for
  at_mean_arrival (section 6). A session without that file can replace each
  ``{*}$outside`` by ``-clock CLOCK`` and add the mean arrival of section 6
  to every delay.

3 Outline and Pins
==================

3.1 Outline
-----------

The outline follows from the partition abstract and the SRAM sizes, as
derived in the Top Floorplan, section 1. The die and core of the routed top
are given below.

.. table:: Outline of dirchk_top

   ======== ========== ========== ============ ============
   area     x0 (um)    y0 (um)    x1 (um)      y1 (um)
   ======== ========== ========== ============ ============
   die      0          0          237.924      482.220
   core     0          1.080      237.924      481.140
   ======== ========== ========== ============ ============

The block uses M1 to M7 for signals and power. M8 and above are free over the
whole block.

3.2 Pins
--------

Every signal pin is 0.240 um deep from the die edge and one track wide
(0.024 um), and lies on a track of its layer. The pins are placed by
flow/dirchk_top/pins.tcl, and the positions below are read from the routed
database through the top's LEF. They are given below by edge.

.. table:: Pins by edge

   ====== ====== ====== ===================================== ============================================
   edge   layer  pins   signals                               position (um)
   ====== ====== ====== ===================================== ============================================
   west   M4     2,080  lnk_clkN, lnk_rst_nN, lnkN_m2s_*,     y = 7.692 to 456.732, each level with the
                        lnkN_s2m_*                            partition pin that it feeds (table below)
   east   M4     73     vrd_*, core_clk and fab_clk           y = 205.596 to 233.244, 0.384 apart,
                                                              core_clk at y = 219.036, fab_clk at 219.420
   north  M5     116    ahb_* inputs, core_rst_n, fab_rst_n,  x = 158.796 to 225.036, 0.576 apart
                        ahb_* outputs
   south  M5     144    scan_in[0:71], scan_out[0:71]         x = 9.804 to 162.204, chain 9N+k under
                                                              u_portN's scan_in[k] or scan_out[k], 0.8 um
                                                              east for each N
   south  M5     17     scan_clk, test_mode, scan_en,         x = 200.556 to 209.772, 0.576 apart,
                        scan_in[72:78], scan_out[72:78]       scan_clk at x = 200.556
   ====== ====== ====== ===================================== ============================================

The west pins of one link keep the partition's own pin order and pitch
(0.187 um on average). From south to north a link's group holds s2m_rec,
s2m_valid, lnk_rst_nN, lnk_clkN, m2s_rec and m2s_valid, each bus from its
lowest bit. The groups are given below.

.. table:: Link pin groups on the west edge

   ====== ========== =================== ==============
   link   partition  pins, y (um)        lnk_clkN, y (um)
   ====== ========== =================== ==============
   0      u_port0    408.348 to 456.732  432.636
   1      u_port1    351.132 to 399.516  375.420
   2      u_port2    293.868 to 342.252  318.156
   3      u_port3    236.652 to 285.036  260.940
   4      u_port4    179.388 to 227.772  203.676
   5      u_port5    122.172 to 170.556  146.460
   6      u_port6    64.908 to 113.292   89.196
   7      u_port7    7.692 to 56.076     31.980
   ====== ========== =================== ==============

Each link pin meets one input buffer in the 4 um west strip and then the
partition pin at the same height, so a link's record wires on the chip side
should arrive at the pitch of its group.

4 Power
=======

4.1 Supply pins and grid
------------------------

The block has one supply net pair, VDD and VSS, with no power domains. Its
supply pins are the M7 straps of its own grid, as given below.

.. table:: Supply pins of dirchk_top

   ====== ===== ====== ========== ========== ================= ================
   net    layer straps width (um) pitch (um) first at x (um)   y (um)
   ====== ===== ====== ========== ========== ================= ================
   VSS    M7    22     0.544      10.80      1.728 to 2.272    1.071 to 481.149
   VDD    M7    22     0.544      10.80      2.624 to 3.168    1.071 to 481.149
   ====== ===== ====== ========== ========== ================= ================

The chip's grid must join every strap, from M8 or by abutment on M7. Below
the straps the block's own grid runs as follows. M6 straps cross the whole
block, over the partitions and the SRAMs. M5 straps feed the M1 and M2 rails
of the standard-cell rows. Each partition brings its supply out as M5 straps
(29 per net, 0.120 um wide, 5.40 um apart), and a macro grid joins them by
vias to the M6 straps that cross them. Each SRAM gets M5 straps over its M4
supply bars, tied to the M6 straps above. The strap sizes are given in the
Top Floorplan, section 5.

4.2 Static IR drop
------------------

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add (Design Specification, section 6.4). Each level is measured
from its own supply pins on their highest layer, so the drop of the chip's
grid up to the M7 straps comes on top of the block's 3%. The shares and the
measured drops are given below.

.. table:: Static IR drop by level

   ========== ======== ================= ==================== ================================
   level      share    measured          run                  note
   ========== ======== ================= ==================== ================================
   partition  1.0%     0.37% (2.61 mV)   release-5            workload power 8.58 mW
   top        2.0%     0.85% (5.9 mV)    release-5            estimate, SRAMs at the assumed
                                                              power
   block      3.0%     1.21%             sum of the two       within the limit
   ========== ======== ================= ==================== ================================

Each SRAM counts with the power of its Liberty view (1.345 pJ on each edge
of its clock pin, and leakage) and, on top of it, the power that the
specification assumes: 3 mW for each 256x128 macro and 1.5 mW for each
smaller one, 31.5 mW in all. The sign-off command adds the assumed figure to
each instance, and the kit gives no other power data for the macros.

5 Clocks
========

5.1 Clock ports
---------------

The clocks of the block are given below. Every register is clocked on the
rising edge.

.. table:: Clock ports

   ========== ====== ===== =========== ==========================================================
   port       edge   layer period (ns) relation
   ========== ====== ===== =========== ==========================================================
   core_clk   east   M4    1.000       system PLL
   fab_clk    east   M4    2.000       same PLL, 2:1 with core_clk, rising edges aligned at the
                                       pins, paths timed both ways
   lnk_clkN   west   M4    0.9997      asynchronous to each other and to core_clk (1 GHz,
                                       +300 ppm)
   scan_clk   south  M5    10.000      shift and capture only, selected by test_mode
   ========== ====== ===== =========== ==========================================================

5.2 Insertion delay
-------------------

The insertion delays below are the clock tree paths of the Liberty views
written by ``make handoff``, at the rising edge, as the least and the
greatest arrival over the sinks. The views were written at commit de067ec
from the final databases of run release-5 (release 1.0); the partition's
views are those that the top is built on, from the partition's final
database of the same run. The
table is generated: scripts/view_insertion.py printed it from those views
(``python3 scripts/view_insertion.py build/handoff``), and it fails on a
missing view or a clock pin without both arcs.

.. table:: Rising-edge insertion from the views in ps (scripts/view_insertion.py)

   ============ ============ ================ ================ ================
   level        clock        SS               TT               FF
   ============ ============ ================ ================ ================
   dirchk_top   core_clk     374.1 to 480.0   353.7 to 436.6   278.8 to 364.2
   dirchk_top   fab_clk      523.4 to 545.3   394.1 to 411.6   318.2 to 333.6
   dirchk_top   lnk_clk0     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk1     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk2     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk3     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk4     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk5     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk6     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   lnk_clk7     0.0 to 0.0       0.0 to 0.0       0.0 to 0.0
   dirchk_top   scan_clk     657.5 to 706.6   487.2 to 533.1   387.1 to 431.0
   dirchk_port  core_clk     174.0 to 197.0   127.3 to 144.9   100.6 to 116.5
   dirchk_port  lnk_clk      275.4 to 316.0   200.6 to 232.4   158.9 to 185.6
   dirchk_port  scan_clk     241.6 to 385.8   179.1 to 286.0   143.0 to 229.6
   ============ ============ ================ ================ ================

The top's view gives core_clk at SS and scan_clk at every corner a least
insertion above the greatest; the table gives the two values in order of
size. On the same layout the project's clock check (make
check-clocks-top, run release-5) reads the top's own core_clk sinks at 490.1
to 561.8 ps at SS and 283.7 to 361.0 ps at FF, the SRAM pins first, and the
SRAM pins lead their bank registers by 35.2 to 59.0 ps at SS and 31.0 to
47.2 ps at FF. The top has no register of its own on a link clock, so its
view gives lnk_clkN no tree (0.0 ps). The partitions' link trees, 275 to 316 ps at SS, lie inside
the setup and hold arcs of the link inputs instead (section 6.3). A chip
tree that balances the link clocks by the view alone must therefore add the
partition figure.

5.3 Alignment of core_clk and fab_clk
-------------------------------------

core_clk and fab_clk cross without a synchronizer, and every path between
them is timed in both directions. The constraints give both clocks zero
source latency, so the block is closed for rising edges of fab_clk that
coincide with every second rising edge of core_clk at the pins. Inside the
block fab_clk is delayed at its root so that it reaches the crossing
registers close to core_clk. The flow aims at 30 ps. On run release-5
make check-clocks-top reads 20.1 ps at SS and 21.9 ps at FF, the log SRAM's
clock pin included. The chip's tree must therefore deliver the two pins with
aligned rising edges. An offset at the pins adds to the crossing paths in
one direction and comes off them in the other. The two pins sit side by
side on the east edge, 0.384 um apart.

6 Port Timing
=============

6.1 Budgets
-----------

Every port budget counts from the mean clock arrival at the level's own
registers, which is the sign-off command's convention (``at_mean_arrival``
in the SDC). The budgets of the functional mode are given below. The
partition's budgets are given in the Port Partition Physical Flow, section
5.2.

.. table:: Functional port budgets of dirchk_top

   ============================ ========= ============ ============ ===========================
   ports                        clock     max (ps)     min (ps)     note
   ============================ ========= ============ ============ ===========================
   lnkN_m2s_*, lnkN_s2m_*       lnk_clkN  400 in       20 in        counted from the pin edge
                                                                    (section 6.3)
   vrd_*                        core_clk  450 out      -20 out
   ahb_* inputs                 fab_clk   900 in       0 in
   ahb_* outputs                fab_clk   900 out      0 out
   scan_in, in func             own chain 250 in       20 in        static in this mode
   scan_out, in func            own chain 20 out       -20 out      static in this mode
   reset inputs                 own       1,000 max    no hold      asynchronous, synchronized
                                          delay                     inside
   ============================ ========= ============ ============ ===========================

In shift mode every scan port and every functional data input and output takes
3,500 ps of the 10 ns scan_clk period, with 20 ps minimum input delay and
-20 ps minimum output delay, except the link inputs, whose minimum is
1,000 ps (section 8).

6.2 Mean arrival
----------------

The mean arrivals that the budgets count from are given below. They were
read by ``make handoff`` (target handoff-arrival, commit 1932693) on the
final databases and SPEF of run release-5, one session a level, mode and
corner, with mean_clock_arrival of the constraint library that the SDC
sources, the procedure that places the budgets' reference register. The
table is generated: scripts/arrival_table.py printed it from the sessions'
lines, and it fails on a clock or corner without a figure. The partition's
figures equal the sign-off command's of run port-signoff-5, whose layout
is the same. The top's sign-off run of release-5 prints the same means for
core_clk and fab_clk in its clock items; for scan_clk it prints 781.6,
593.0 and 486.6 ps, 1.4 to 1.9 ps above the table. The sign-off run reads
its own extraction of each corner and the report the flow's SPEF; whether
that is the whole cause was not checked.

.. table:: Mean clock arrival at the registers in ps (scripts/mean_arrival.tcl)

   ============ =========== ======== ======== ========
   level        clock       SS       TT       FF
   ============ =========== ======== ======== ========
   dirchk_top   core_clk    545.6    407.3    329.5
   dirchk_top   fab_clk     538.5    405.9    328.4
   dirchk_top   lnk_clk0-7  0.0      0.0      0.0
   dirchk_top   scan_clk    779.7    591.4    485.2
   dirchk_port  lnk_clk     298.9    218.6    174.0
   dirchk_port  core_clk    189.9    138.5    109.8
   dirchk_port  scan_clk    376.1    274.7    217.9
   ============ =========== ======== ======== ========

A chip tree that balances core_clk and fab_clk by the views' insertion puts
the chip's own registers near these arrivals, and the budgets then hold at
the chip's registers as written.

6.3 Link inputs
---------------

The top has no register on a link clock, so its link budgets count from the
lnk_clkN pin edge, while the registers that capture the records sit at the
end of the partition's link tree. The 20 ps minimum input delay therefore
does not cover the hold that the layout needs, and the top's sign-off misses
it (section 10). The partition's own budget of 20 ps counts from its
registers' mean arrival and is met there. The view arcs below give what the
link inputs and the other port groups need at the top's pins.

.. table:: Worst arcs of the top's views in ps (scripts/view_arcs.py)

   ============================ ========= ===================== ======== ======== ========
   ports                        clock     arc                   SS       TT       FF
   ============================ ========= ===================== ======== ======== ========
   lnkN_m2s_*, lnkN_s2m_*       lnk_clkN  hold                  224.5    166.2    137.6
   lnkN_m2s_*, lnkN_s2m_*       lnk_clkN  setup                 -112.9   -95.7    -84.8
   ahb_* inputs                 fab_clk   hold                  442.9    332.7    276.1
   ahb_* inputs                 fab_clk   setup                 32.3     -17.8    -43.1
   ahb_* outputs                fab_clk   clock to output       800.3    582.8    460.2
   vrd_*                        core_clk  clock to output       867.0    615.6    476.4
   ============================ ========= ===================== ======== ======== ========

Each figure is the greatest over the group's pins and both edges. Clock to
output is given at 11.52 fF, the table point nearest the 10 fF load of the
constraints. The table is generated: scripts/view_arcs.py printed it from
the views of run release-5 (``make handoff``, commit 1932693, file
build/handoff/arcs.rst); it fails on a missing view, a group without an
arc, a table without the 11.52 fF point, or a link input timed against
another link's clock. Against run top-routed-3's views, the AHB input
setup arc fell from 411.8 to 32.3 ps at SS, and the other arcs moved by
0 to 21.8 ps.

A front end that launches link records on the same lnk_clkN edge as the
block must hold them for at least the hold arc after
that edge reaches the block's pin, or clock its own registers from a point
of the link tree that lies that much later.

The pins below have no timing arc in the top's views, because no path from
them reaches a register: lnkN_s2m_rec[53:47] (56 pins, the snoop and meta
fields that the partition does not read from S2M records), ahb_haddr[31:12],
ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock and test_mode, 86 pins
at every corner in run release-5's views (the same script lists them).

7 Resets
========

Every domain has an active-low reset pin that is asynchronous to every clock.
Each passes a two-flop synchronizer in every domain that it clears and acts
as a synchronous reset of control state only. No flop has an asynchronous
reset, so a reset acts only while the clocks of its domains run. The reset
ports are given below with the minimum lengths of the Interface
Specification, section 8.

.. table:: Reset ports

   ============ ===== ========= ========== ======================================================
   port         edge  clears    minimum    recovery after the reset ends
   ============ ===== ========= ========== ======================================================
   lnk_rst_nN   west  link N    11 ns      lnk_live N high within 17 ns; the link rejoins the
                                           merge with its next entry
   core_rst_n   north core      11 ns      lnk_live high within 13 ns; verdicts resume after the
                                           banks drain and the 256-cycle sweep
   fab_rst_n    north fab       6 ns       registers at their reset values, which starts a sweep
   all together                 11 ns      the longest of the three
   ============ ===== ========= ========== ======================================================

The minimum lengths hold from any start state, with every clock running. A
shorter pulse leaves the result undefined. The specification sets no release
order. Each reset can be released alone or with the others, and the
testbench applies each alone in mid-traffic and all together at these
lengths. A port accepts its first transfer in the cycle after its reset ends,
at the second rising edge of its own clock after the pin rises.

The reset pins are constrained as asynchronous inputs. Their paths are
bounded to 1,000 ps with set_max_delay -ignore_clock_latency and have no hold
check, since the synchronizers absorb a release at any time.

8 Scan
======

8.1 Protocol
------------

Every flop is a scan flop (SDFH), and each stage inverts the shifted data,
so a chain of L flops delivers its input inverted L times. For shift the
tester holds the inputs given below and clocks scan_clk at 100 MHz.

.. table:: Inputs held during shift

   ============================== ================================================================
   inputs                         held at
   ============================== ================================================================
   test_mode                      1, which selects scan_clk at every clock root of both levels
   scan_en                        1
   core_clk, fab_clk, lnk_clk0-7  0
   ahb_* inputs                   changed no earlier than 1 ns after the scan_clk rising edge,
                                  because the fab_clk registers take scan_clk behind the fab_clk
                                  delay chain
   vrd_*, ahb_* outputs           not strobed; they may change from 1 ns before the scan_clk
                                  rising edge
   lnkN_m2s_*, lnkN_s2m_*         changed no earlier than 1 ns after the scan_clk rising edge,
                                  because the partitions' link-domain registers take scan_clk up
                                  to 700 ps after the top's own
   reset pins                     static; every flop takes its scan input while scan_en is 1
   ============================== ================================================================

scan_in and scan_out are timed against scan_clk with 3,500 ps on each side of
the pins. Capture cycles run on scan_clk with test_mode at 1 and scan_en at
0. The top's sign-off shift mode holds scan_en at 1 and times shift only, so
at the top the capture paths are timed only in the flow's constraints, in
which scan_en is free. The project's shift simulation holds every other
input at 0, resets included, and flushes every chain of both levels (Project
Checks, section 9).

8.2 Chains
----------

Chains stay within one clock domain and one level and hold at most 1,000
flops. The chains are given below. Their lengths are read from the chain
lists that the flow writes beside each routed database, those of run
release-5 at both levels (the same lengths as in run top-routed-3).

.. table:: Scan chains

   ============================ ========== ======== =============== =================================
   scan_in / scan_out bits      level      domain   flops           chains
   ============================ ========== ======== =============== =================================
   9N to 9N+7                   u_portN    lnk_clkN 912 to 913      8 per partition, 64 in all
   9N+8                         u_portN    core_clk 851             1 per partition, 8 in all
   72 to 77                     top        core_clk 721 to 722      6
   78                           top        fab_clk  128             1
   ============================ ========== ======== =============== =================================

The block holds 8 x 8,148 + 4,455 = 69,639 scan flops in 79 chains. The
longest chain sets 913 shift cycles per load.

9 SRAM Models
=============

The SRAMs are fakeram_256x128 (eight), fakeram7_128x64 (four) and
fakeram_256x64 (one) from the kit, all clocked by core_clk. They have the
limits given below.

* Their Liberty views exist at the typical corner only (218 ps clock to
  output, 50 ps setup and hold) and are used at every corner with a 10%
  derate. Every timing figure that rests on them is an estimate, the top's
  views included.
* Their power is taken as assumed figures (section 4.2), so the top's IR drop
  and power are estimates.
* The kit has no layout for them, and they are empty cells in the top's GDS.
  Their LEF blocks M1 to M4, and their signal pins are on one edge in M4.
* fakeram7_128x64 ships an empty behavioural model, so the project writes
  its own (rtl/macros).

The chip team must place real memories with the same footprint and pins, or
characterize these before the figures that rest on them can be signed off.

10 Open Items
=============

The partition passes its release run (run release-5, SIGNOFF PASS with the
release bars). The top does not: its whole run gives SIGNOFF OPEN with 28
checks passed, open only on the link-input tool row (run release-5), and
every project check passes. Its open item stands in signoff/pending with
its figures, as given below.

.. table:: Pending items of the top

   ================================ ===================================================================
   pending key                      figure and cause
   ================================ ===================================================================
   dirchk_top:slack:hold/func/*     link inputs, -215.3 ps at SS, -156.9 ps at TT, -128.1 ps at FF,
                                    timed from the pin edge (section 6.3), a fault of the command;
                                    without them +25.3 / +14.1 / +7.0 ps
   ================================ ===================================================================

Besides these, the following have not been checked on the handed-off
views: a timing run of the chip against the Liberty views, the views against
the flat timing of the same databases, and DRC and LVS of the block placed
in a chip.
