.. ============================================================================
.. floorplan_top.rst        Floorplan, pins and power grid of the top level
.. ============================================================================

==============================
Atrium-DIRCHK Top Floorplan
==============================

1 Outline
=========

The top level dirchk_top is a tall block with the eight partitions stacked
along its west edge and two SRAM columns to their east. Data flows from west
to east. The link records enter on the west edge, pass the partitions and
their merge leaves, reach the spine between the SRAM columns, and leave as
verdicts on the east edge. The AHB-Lite slave and the log sit at the north
end, and the scan ports are on the south edge.

The outline is computed by the floorplan scripts from the loaded masters, so
it follows the partition abstract and the SRAM views. The figures in this
document are for the partition outline of 158.436 x 52.920 um that the
partition's placed database gives. The outline is given below.

.. table:: Die and core

   ======== ========== ========== ============ ============
   area     x0 (um)    y0 (um)    x1 (um)      y1 (um)
   ======== ========== ========== ============ ============
   die      0          0          237.924      482.220
   core     0          1.080      237.924      481.140
   ======== ========== ========== ============ ============

The core is inset by 1.08 um (four rows) at the north and south edges only.
The M5 straps of the grid end at the core edge there, so the M5 pins on those
edges never touch a strap. The west and east edges carry M4 pins, which no
strap uses, and the core reaches the die there.

1.1 Width
---------

The width is the sum of the columns from west to east: the west strip, the
partition, the leaf channel, column A, its halo, the rows of the spine, the
halo of column B and column B. With a partition width of 158.436 um and
SRAMs 16.72 um wide it is

   4.00 + 158.436 + 10.00 + 16.72 + 2.00 + 28.00 + 2.00 + 16.72 = 237.876 um,

which is rounded up to a multiple of 0.108 um (two placement sites) as
237.924 um. Column B takes the rounding and stays flush with the east edge,
so no row is left between it and the edge.

1.2 Height
----------

The partition stack is eight partitions and seven 4.32 um channels,

   8 x 52.92 + 7 x 4.32 = 453.60 um,

above a south strip of 4.32 um for the scan port buffers. The log SRAM sits
above the directory SRAM u_dir_b0_s1, and with its halo it reaches 22.1 um
above the stack. This north strip also takes the AHB slave and the log
logic. The core is rounded up to whole rows and the die adds the two 1.08 um
pin strips, which gives 482.22 um. The aspect ratio is 482.22 / 237.924 =
2.03.

2 Regions
=========

The regions from west to east are given below. Each x range is measured
between macro edges. A macro's 2 um halo lies inside the region beside it.

.. table:: Regions

   ================ ================ =====================================================================
   region           x (um)           content
   ================ ================ =====================================================================
   west strip       0 to 4.03        input buffers of the 2,080 link ports, rows of 2.0 um
   partition column 4.03 to 162.47   u_port0 (north) to u_port7 (south), all R0
   leaf channel     162.47 to 172.44 merge leaves beside their partition pairs, rows of 5.97 um
   SRAM column A    172.44 to 189.16 u_dir_bB_s0 and u_pend_bB, mirrored (MY) so that their pins face east
   spine            189.16 to 221.20 middle nodes, root, dispatch, bank pipelines and verdict OR, rows of
                                     28.05 um
   SRAM column B    221.20 to 237.92 u_dir_bB_s1 and u_log, R0 so that their pins face west
   ================ ================ =====================================================================

The leaf channel is 9.97 um wide, inside the 10 um limit of a channel. It is
sized for the leaves rather than for routing. A placed leaf holds 185 flops
(68 um2) beside its timestamp compares, and the channel offers
110.16 x 5.97 = 657 um2 of rows beside each partition pair. The event pins of
the partitions cross column A to the spine on M5 to M7, above the SRAMs'
blockage of M1 to M4.

The strips along the north and south edges hold full-width rows. The gap of
column B between banks 1 and 2 (y = 204.19 to 234.67 um) holds the verdict
output registers beside the east pins.

3 Macro Placement
=================

3.1 Partitions
--------------

The partitions are found by their master, dirchk_port, and by the instance
name u_portN. They are placed at x = 4 um, u_port7 at y = 5.40 um and each
next one 57.24 um (52.92 + 4.32) higher, so that u_port0 is at the north end.
place_macro snaps each origin so that the partition's pins lie on the top's
tracks, which moves it by at most one track pitch. The placed origins are
given below.

.. table:: Partition origins

   ========== ======= ============ ============
   instance   orient  x (um)       y (um)
   ========== ======= ============ ============
   u_port0    R0      4.032        406.080
   u_port1    R0      4.032        348.864
   u_port2    R0      4.032        291.600
   u_port3    R0      4.032        234.384
   u_port4    R0      4.032        177.120
   u_port5    R0      4.032        119.904
   u_port6    R0      4.032        62.640
   u_port7    R0      4.032        5.424
   ========== ======= ============ ============

3.2 SRAMs
---------

The SRAMs are found by their masters and by the instance names u_dir_bB_sS,
u_pend_bB and u_log. Bank B serves the partition pair u_port(2B) and
u_port(2B+1). In column A the bank's directory SRAM, a 4 um gap (two halos)
and its pending-E SRAM form a group of 84.0 + 4 + 21.6 = 109.6 um, which is
centred on the pair's 110.16 um span. The second directory SRAM of the bank
sits in column B at the same height, so the two face each other across the
spine. The log sits 4 um above u_dir_b0_s1. The placed origins are given
below.

.. table:: SRAM origins

   ================ ================= ====== ========== ==========
   instance         master            orient x (um)     y (um)
   ================ ================= ====== ========== ==========
   u_pend_b0        fakeram7_128x64   MY     172.436    437.136
   u_dir_b0_s0      fakeram_256x128   MY     172.436    349.152
   u_dir_b0_s1      fakeram_256x128   R0     221.204    349.152
   u_pend_b1        fakeram7_128x64   MY     172.436    322.656
   u_dir_b1_s0      fakeram_256x128   MY     172.436    234.672
   u_dir_b1_s1      fakeram_256x128   R0     221.204    234.672
   u_pend_b2        fakeram7_128x64   MY     172.436    208.176
   u_dir_b2_s0      fakeram_256x128   MY     172.436    120.192
   u_dir_b2_s1      fakeram_256x128   R0     221.204    120.192
   u_pend_b3        fakeram7_128x64   MY     172.436    93.696
   u_dir_b3_s0      fakeram_256x128   MY     172.436    5.712
   u_dir_b3_s1      fakeram_256x128   R0     221.204    5.712
   u_log            fakeram_256x64    R0     221.204    437.136
   ================ ================= ====== ========== ==========

Every SRAM carries a 2 um halo, which is stored on the instance, and the rows
are cut 2 um from every macro. The groups of column A stand 4.88 um apart,
which leaves three rows across the column between banks.

3.3 Rows and taps
-----------------

Taps are placed every 50 um along each row with the next row staggered by
25 um, and every row segment ends in a tap at both ends. The shortest
segments are the 2.0 um rows of the west strip and the 5.97 um rows of the
leaf channel, which hold only their two end taps. No cell is farther than
25 um from a tap in its own row.

Rows stop 2 um to either side of a macro but only 0.54 um above and below
it. Each 4.32 um channel between two partitions then holds twelve rows, which
take the repeaters of the scan links that run up the partition column. With
2 um above and below, as in the third routed top, the channels had no rows,
the repeaters went to the west strip and the leaf channel, and 14 scan links
broke the slew limit. The SRAMs keep a placement halo of 2 um on every side.

4 Pins
======

The pins are placed after the macros, so that each link pin can be set level
with the partition pin that it feeds. Every pin is 0.24 um deep and lies on a
track of its layer. The pins are given below by edge.

.. table:: Pins by edge

   ====== ============================================ ====== ====== ========================================
   edge   signals                                      pins   layer  placement
   ====== ============================================ ====== ====== ========================================
   west   lnk_clkN, lnk_rst_nN, lnkN_m2s_*, lnkN_s2m_* 2,080  M4     at the y of the partition pin it feeds
   east   vrd_valid and the vrd_* fields, core_clk,    73     M4     0.384 um apart, centred on the column B
          fab_clk                                                    gap between banks 1 and 2, core_clk and
                                                                     fab_clk side by side in the middle
   north  ahb_* inputs, core_rst_n, fab_rst_n,         116    M5     0.576 um apart around the spine middle
          ahb_* outputs
   south  scan_in[0:71], scan_out[0:71]                144    M5     chain 9N+k under u_portN's scan_in[k] or
                                                                     scan_out[k], 0.8 um east for each N
   south  scan_clk, test_mode, scan_en,                17     M5     0.576 um apart under the spine
          scan_in[72:78], scan_out[72:78]
   ====== ============================================ ====== ====== ========================================

A link net therefore crosses the west strip on one M4 track, through its input
buffer, and the top's link pins keep the partition's own pin pitch within
each partition's span. A partition's scan pins lie at least 7.3 um apart on
its south edge, so the eight top pins that serve one partition pin fit
before the next, and each scan link runs straight up the column.

5 Power Grid
============

The grid is the top's own pdngen script. The standard cells get M1 and M2
rails, which M5 straps feed. M6 straps cross the whole block, over the
partitions and the SRAMs, and the M7 straps above them are the block's supply
pins. The straps are given below.

.. table:: Straps of the core grid

   ====== ============ ============== ============ ============ ==============================
   layer  width (um)   spacing (um)   pitch (um)   offset (um)  role
   ====== ============ ============== ============ ============ ==============================
   M1     0.018        rail           0.54         0            rails along the rows
   M2     0.018        rail           0.54         0            rails along the rows
   M5     0.120        0.072          5.40         0.300        feed the rails
   M6     0.288        0.096          5.724        1.824        cross the partitions and SRAMs,
                                                                one pair in each channel
   M7     0.544        0.352          10.80        2.000        supply pins of the block
   ====== ============ ============== ============ ============ ==============================

The rows in the channels between partitions get M5 straps only inside the
channel, so those straps reach the grid only through an M6 pair in the same
channel. At the first M6 pitch of 5.40 um the channels between u_port0 and
u_port1 and between u_port5 and u_port6 had no M6 strap and the others one at
an edge, and run top-routed-5 measured 2.86 % of static drop on a repeater in
a channel, against 0.73 % in the spine of run top-routed-3. The M6 pitch is
now a tenth of the partition pitch (57.24 um), and the offset puts a VDD and
VSS pair in the middle of every channel. pdn.tcl computes both from the
floorplan's regions.

The SRAMs block M1 to M4 and bring VDD and VSS out as M4 bars across their
width. A macro grid puts M5 straps of 0.12 um at a 2.16 um pitch over each
SRAM, with vias to the bars below and to the M6 straps above. The partitions
bring their supply out as M5 straps, and a macro grid with no straps of its
own joins them to the M6 straps that cross them.

The vias between the M6 and M7 straps use a cut pitch of 0.078 um in both
directions. The default arrays put the V6 cuts 34 nm apart, below the 45 nm
spacing rule of the kit.

6 Layers
========

Signals route on M2 to M7, and M7 is the top routing layer. The partitions
use M1 to M5, so the top's wires cross them on M6 and M7 only.

7 Clock Trees
=============

core_clk enters on the east edge in the middle of the verdict pins, level
with the centre of the sink region where the tree builder starts its tree,
and passes its root mux (u_core_clk_mux), which is fixed beside the pin
before global placement. In the first routed top the pin sat on the north
edge and the mux was pulled to the die's centre, so 260 um of trunk (105 ps
at SS) came before the tree. A trial of the tree on that placement with the
pin in the verdict gap brought the registers' mean insertion from 611 to
551 ps at SS, and the partitions' core_clk pins from 400 to 436 ps to 331 to
368 ps. The tree builder sees the partitions'
core_clk pins with the insertion of their own trees, which their timing
views carry as clock tree paths, and taps them earlier than the top's
registers by that much. It takes each bank's clock gate as a plain sink on
the same branch, without the 90 to 145 ps of tree below the gate, and it
delays the free register tree at its root to match. In the third routed top
the gated registers came 20 to 100 ps before the free ones and the
partitions' registers about 45 ps before, for 126.7 ps of skew at SS.

cts_post.tcl therefore balances the built tree in three steps, with the
flow's placement estimate at the slow corner.

1. The free register tree gives up delay buffers at its root, one at a time,
   until its registers' mean arrival is within 15 ps of the partitions'
   registers, taken as the pin's arrival plus the view's insertion.
2. Each clock gate whose registers arrive more than 15 ps early, and each
   partition pin that does, gets BUFx4 cells of about 25 ps in front of it.
   Against the routed third top the estimate put the gated branches 26 ps
   later, relative to the free tree, than the routed database did, so a gate
   is aligned 25 ps later than the free tree in the estimate.
3. Each SRAM is clocked through a clock gate of its own, enabled by its chip
   enable, and the gates' clock pins leave the net before the tree is built.
   Each gate is then fed from the input net of the leaf buffer nearest to
   it, and drives a BUFx12 in front of its SRAM. The gate's clock pin moves
   up the tree, a stage at a time, until the SRAM leads the mean clock
   arrival of the registers that launch its inputs by at least 50 ps. Those
   registers sit on the gated branches, and the SRAMs' 50 ps hold at the
   fast corner needs the lead. The log SRAM's gate stays at its leaf's tap,
   since the AHB slave's fab_clk registers also drive the log SRAM, and the
   ECO stage sets its clock against them (section 8.1). Moved up like the
   banks' gates, it left the routed log SRAM 160 ps ahead of the fab_clk
   registers in the top trial of run power-1.

The SRAMs' gates hang on the free core_clk, so no SRAM joins a bank's gated
net. A trial that took the banks' clock-gate nets on the partitions' branch
instead loaded one of them with six SRAMs across 300 um, which gave 207 ps
of slew there and held that bank's gate 170 ps late.

fab_clk enters beside core_clk and gets its own tree behind u_fab_clk_mux,
which is fixed beside the pin. BUFx4 cells at its root delay it until it
reaches the crossing registers of u_ahb within 30 ps of core_clk at
u_ahb_core. The 2:1 crossing has no synchronizer, so both directions rely on
that match. With fab_clk on the north edge, scan_clk reached the fab_clk mux
185 ps after the core_clk mux, and the core-to-fab paths missed hold in
shift mode. Side by side, both muxes take scan_clk at the same time.

The counter read is the one crossing path with more than one cycle. The
slave samples cnt_value two fab_clk edges after it loads the link number, so
the path from u_ahb.address[7:5] to u_ahb_core.cnt_value has three core_clk
cycles, and the constraints give it a multicycle path of 3. The formal check
check-ahb-hold proves that every counter read with an OKAY response returns
a value that was sampled that late, and it fails on a slave that samples
one cycle early.

scan_clk reaches the top's registers through the root muxes and the whole
core tree, but reaches each partition's scan_clk pin on a short tree of its
own. In the first trial the partitions' event registers then launched 330 ps
ahead of the merge leaves in shift and capture, and hold repair stalled. A
chain of BUFx2 cells now sits in front of each partition's scan_clk pin, long
enough that the pin leads the merge leaves under scan_clk by as much as its
core_clk pin leads them under core_clk (flow/dirchk_top/cts_post.tcl).

8 Repair and ECO
================

The flow repairs on estimates: placement estimates up to the tree, route
guides at global routing. Extracted after routing, run top-routed-5 still
missed setup by 46.3 ps in the merge leaves, the slew limit on 18 spine pins
by up to 31 %, and hold by up to 38.7 ps on the straight scan links into the
partitions, which run on M6 and M7 at about 12 ohm/um against the estimate's
32 ohm/um. The flow therefore repairs with margins (flow/dirchk_top/config.mk
and the flow SDC):

.. table:: Repair margins of the top's flow

   ============================== ========== =============================================
   margin                         value      reason
   ============================== ========== =============================================
   SETUP_SLACK_MARGIN             40 ps      merge-leaf setup after extraction
   SLEW_MARGIN, CAP_MARGIN        30 %, 20 % spine slew after extraction
   HOLD_SLACK_MARGIN              10 ps      the step from SS and FF to TT
   scan_in minimum input delay    -30 ps     50 ps below sign-off's 20 ps, for the
                                             straight scan links
   ============================== ========== =============================================

Run release-1 then missed setup by 11.5 ps on one endpoint, shift hold by
4.9 ps on four, and the slew limit on one pin. The stage top-eco repairs
what is left on the routed database (flow/dirchk_top/eco.tcl):

1. eco_extract.tcl extracts the routed database with the kit's rules in a
   session of its own, since extraction drops the router's patches from the
   database that it reads.
2. eco.tcl reads the routed database, the flow SDC and that SPEF. Each
   signal net with a pin over its slew limit gets one buffer: at its driver
   when the driver's pin is over, or else halfway along the wire to each load
   that is over. Setup is then repaired by sizing and threshold-voltage swaps
   only (rebuffering needs global routes that the session does not hold, and
   it stopped with a crash in a trial), and hold by hold buffers.
3. Cells that existed before keep their places: they are locked while the
   legalizer places the new and resized cells. Each net whose pins, masters
   or places changed loses its wires, the global router routes those nets
   incrementally, and the detailed router routes them and repairs what it
   finds. Fill cells go back in. Every route of the stage also rips up the
   nets of the pins listed in flow/dirchk_top/rip_pins.txt ("*" matches any
   run of characters in a name): all east-edge pins of u_port0. The
   detailed router can stop with DRT-1231 (a pin without an access point)
   on a net that the ECO did not touch, as run release-7's first ECO pass
   did on the scan enable of a merge register, 20 % into its first round,
   and as run defects-1's first pass did on u_port0/cnt_data[26], [27] and
   [28] in three attempts, in its first router round to be repaired, each
   attempt with the nets of the pins before ripped up, so that one pin an
   attempt did not converge. Each routing pass therefore runs through
   flow/dirchk_top/eco_retry.sh: a first attempt that stops with DRT-1231
   is followed by one in which flow/dirchk_top/eco_rip.tcl destroys every
   wire and the router routes the whole top from its guides, and the pass
   fails if that attempt fails too (tested with a stand-in for the flow in
   scripts/test_flow_scripts.py). Each attempt repeats the pass's clock
   step, some 25 minutes, before it routes.
4. The result is the eco variant, which the touch-up stage (section 8.1)
   reads.

The resizer estimates the nets that it changes from placement until they are
routed. In run top-eco-1 the slew step inserted one buffer and the hold
repair reported 95 hold buffers and four resized cells; the stage's own count
of the database gives 183 new cells and three with a new master, and the
difference was not traced. 372 nets were rerouted, and the router ended with
no violation.

8.1 Clock balance on the routed tree
------------------------------------

The step is described first as in runs top-eco-2 and top-eco-3; the
version of run release-3, at both loaded corners with a fine step for the
SRAM and partition clock pins, follows the table below.

The tree stage balances on placement estimates (section 7), and the routed
tree does not follow them. Extracted, run top-eco-1 reached the top's
registers over core_clk from 457.5 to 537.5 ps at SS: the registers beside
the partitions first, the north strip (u_log_control, u_ahb_core) last. The
SRAM pins came at 414 to 471 ps and the partitions' registers at 462 to
496 ps, so core_clk spread over 123.1 ps, fab_clk missed core_clk by
88.3 ps at the crossing, and two leaf nets of bank 3's gated tree, each with
registers spread over up to 128 um, gave 82.7 ps of clock slew at TT.

The ECO stage's first pass therefore starts with a clock step on the
extracted arrivals (flow/dirchk_top/eco_clock.tcl):

1. A leaf net with a register clock pin over 60 ps of slew at the slow
   corner is split in two halves by distance from its buffer, and each half
   gets a BUFx12 at its centre, so that both halves pass one more stage.
2. Every core_clk sink gets a target: the latest mean arrival of one leaf
   net's registers for a register, less the view's insertion for a
   partition's core_clk pin, and less 50 ps for an SRAM's clock pin, the
   planned lead. The tree is read from the sinks up through buffers and
   clock gates. In rounds, the highest tree buffer whose whole subtree is at
   least 13 ps early gets a BUFx12 after it, and so does each partition pin
   that is still early (a BUFx4 in front of it); each round measures again.
   One buffer then serves a whole branch.
3. Each partition's scan_clk pin gets BUFx4 cells until it is as much later
   as its core_clk pin became, which keeps the shift-mode relation that
   cts_post.tcl set.

A net whose pins change keeps no valid extracted parasitics, so the step
judges its edits on placement estimates of every net, before and after: a
sink's arrival is its extracted arrival plus the change of its estimated
arrival. Once done, it reads the extracted parasitics again for every net
that kept its pins, and the changed nets keep their estimates until they are
routed. The repairs follow as before, then legalization and routing.

The first pass reroutes some 1,700 nets, and their routes differ from the
estimates that it repaired on: the one-pass trial top-eco-2 ended with setup
at -9.1 ps at SS on one merge-leaf endpoint and shift hold at -7.5 ps at FF
on 37 SRAM write-data inputs. A second pass therefore extracts the first
pass's result and repairs slew, setup and hold again, without the clock
step. On a database that an ECO pass wrote, the resizer stopped with
EST-0104 (inconsistent parasitics state) until the estimates and the
extracted parasitics were read again after the incremental router started,
so both passes read them again there. In run top-eco-3 the first pass added
188 core_clk and 24 scan_clk buffers, 832 cells in all, and rerouted 1,637
nets; the second added 384 cells, nearly all hold buffers, and rerouted 772
nets; the router ended each pass with no violation. The stage's own report
of setup at SS went from -8.9 ps on the first pass's extraction to +5.5 ps
after the second, and sign-off reads +5.5 ps.

.. table:: The clock step in runs top-eco-2, top-eco-3 and release-3 (make check-clocks-top)

   ============================== ================ ================ ================ ================
   figure                         top-eco-1        top-eco-2        top-eco-3        release-3
   ============================== ================ ================ ================ ================
   core_clk skew, SS / FF         123.1 / 95.4 ps  63.3 / 62.1 ps   69.9 / 61.8 ps   73.9 / 77.3 ps
   core_clk insertion, SS         537.5 ps         562.9 ps         562.3 ps         561.8 ps
   fab_clk against core_clk, SS   88.3 ps          22.8 ps          42.4 ps          21.8 ps
   SRAM leads, SS                 25.0 to 88.2 ps  32.9 to 48.9 ps  38.8 to 56.1 ps  44.6 to 61.2 ps
   SRAM leads, FF                 10.1 to 51.9 ps  12.7 to 41.9 ps  17.5 to 41.8 ps  24.7 to 51.5 ps
   partition core_clk pins, SS    not measured     not measured     345.0 to 376.1   351.1 to 373.5
   flat core_clk skew, SS         123.1 ps         71.0 ps          78.4 ps          79.0 ps
   clock slew at TT (sign-off)    82.7 ps          not measured     under 60 ps      35.4 ps
   ============================== ================ ================ ================ ================

Trial top-eco-2 placed the SRAM pins 42 ps before the registers' target at
SS, and their lead at FF came 5 to 21 ps smaller than at SS, so run
top-eco-3 set a 50 ps target. Run top-eco-3 then left three misses of the
project's own clock checks: fab_clk against core_clk 42.4 ps at SS, from
the AHB address registers into the log SRAM, which had taken the banks'
lead; SRAM leads of 17.5 ps at FF, since the lead was set at the slow corner
only; and the partitions' core_clk pins spread over 31.1 ps at SS, since they
were delayed in BUFx4 steps of about 25 ps, which left the flat timing
check 18.5 ps of setup short on the event path from one partition through
the merge to another.

The step of run release-3 therefore

1. takes each sink's arrival at both loaded corners, midway between the
   early and the late path, and delays a branch only where it is early at
   both, each corner's need scaled to slow-corner ps by the ratio of the
   targets;
2. leaves the SRAM pins out of the rounds and gives a partition pin a BUFx4
   in the rounds only when it is at least 1.4 steps early;
3. ends with a fine step for each SRAM and partition clock pin: the buffer
   that drives the pin alone is tried in twelve buffer cells, then up to
   three buffers are put in front of the pin, each tried in the same cells,
   against a window at each corner: a bank SRAM's lead over its bank's
   registers 32 to 56 ps, the log SRAM within 24 ps of every fab_clk
   register, a partition's registers within 8 ps of the target at SS.

In run release-3 the first pass added 157 core_clk buffers, 24 scan_clk
buffers and changed 18 of the 21 pins in the fine step, 583 cells in all,
and rerouted 1,175 nets; the second pass added 222 cells and rerouted 448
nets. The fab-to-core miss and the flat setup miss closed (21.8 ps and
+3.8 ps at SS). The SRAM leads came out wider than the step predicted:
predicted 36.1 to 53.4 ps at SS and 24.6 to 42.7 ps at FF, routed 44.6 to
61.2 ps and 24.7 to 51.5 ps. The fine step judges a pin's new buffers and
cells on placement estimates of the nets that they change, and the routed
wire of a resized tap buffer differs from its estimate: u_dir_b3_s0, whose
tap went from BUFx12 to BUFx4 with a BUFx6f added at the pin, leads by
61.2 ps at SS where 37.5 ps was predicted. u_dir_b1_s0 leads by 24.7 ps at
FF, and in a trial session none of the twelve cells in its tap made it
earlier; only a tap one tree level up did (predicted). In run release-3
those two pins were open rows of the project's clock and flat checks. A touch-up on the
routed, extracted result (flow/dirchk_top/eco_touch.tcl: resizing the
buffers that drive an SRAM pin alone, and moving a late tap one tree level
up) brought the leads to 35.0 to 58.8 ps at SS and 30.8 to 47.1 ps at FF in
trial touch-2 (run record of release-3, section 4).

The touch-up is now the stage top-touch, between top-eco and top-final
(flow/top.mk): an extraction of the ECO result in a session of its own;
eco_touch.tcl on it, which also repairs the scan_out ports' shift-mode hold
against a budget ECO_SCAN_OUT_HOLD (100 ps) stricter than the flow's SDC,
since the flat check counts that budget from a register some 82 ps later at
FF (run record of release-4); then, on the touched result's own extraction,
the ECO stage's repair pass without the clock step. Its result is the touch
variant, which the swap stage (section 8.2) reads.

In run release-4 the stage resized 12 buffers, moved the taps of
u_dir_b1_s0, u_dir_b1_s1 and u_pend_b1 one level up and added 4 scan_out
hold buffers; its repair pass added 14 hold buffers and resized 2 cells.
Both detailed routes ended with 0 violations. make check-clocks-top then
reads SRAM leads of 35.2 to 59.0 ps at SS and 31.0 to 47.2 ps at FF, and
the flat check's shift hold +4.2 ps at FF; the flow's worst setup at SS
came out +6.0 ps (+3.8 ps before).

With the SRAMs' clock gates of release 1.1, the ECO stage of run release-7
left fab_clk and the log SRAM outside the 30 ps of the crossing check. The
tree stage had stopped delaying fab_clk with the u_ahb registers 11.2 ps
before u_ahb_core on placement estimates; the ECO stage's balance then
moved the core_clk registers to its target, a mean of about 537 ps at SS,
and left the fab_clk registers at 495.5 to 503.9 ps; and the log SRAM,
clocked through its gate at its leaf's tap, came at 572.7 ps (predicted
after the balance). The touch-up therefore also:

* adds up to ECO_FAB_BUFFERS (3) buffers to fab_clk's delay chain, each in
  front of the chain's last cell and beside it, in the one of the fine
  step's cells that gives the smallest crossing skew over both corners,
  while that skew exceeds ECO_FAB_CROSS (20 ps) at SS, and takes a buffer
  out again that does not lessen it. The crossing skew is the crossing
  check's figure over the register pairs that exchange data between the
  two clocks, the log SRAM left out. In run release-7 an earlier form of
  the step aimed the u_ahb registers' mean at the u_ahb_core registers'
  mean alone, and put its buffers after the chain, where the second took
  over the 70 um net to the root's wire buffers and was judged on
  placement estimates: fab_clk came 70 ps later and the crossing reached
  48.8 ps at SS. In front of the chain's last cell the long net keeps its
  driver and its extracted parasitics;
* then sets the log SRAM's window from the fab_clk registers as the fine
  step does (within ECO_CROSS_WINDOW of each, preferably ECO_LOG_LEAD
  ahead of their mean) and, where the pin is later than the window, moves
  its clock gate's clock input one tree level up, and a second level, as
  long as each move lowers the pin's predicted cost.

A smoke run of these steps on run release-5's ECO result (with the lag
bound forced below zero, since release-5 needed no buffer, and with no gate
in front of its log SRAM) is recorded in runs/2026-12-26_release7.rst.

8.2 Threshold-voltage swaps on the touched result
-------------------------------------------------

The kit's three flavors of a cell (SLVT _SL fastest, then LVT _L, then RVT
_R) differ only in their implant layers: the pins, the outline and every
route stay as they are when a placed cell changes flavor. The stage
top-swap (flow/top.mk) is the top's last ECO: flow/dirchk_top/eco_swap.tcl
reads the touch variant's routed database and gives each cell listed in
flow/dirchk_top/swaps.txt its new flavor, without legalizing or routing;
its result is the swap variant, which the final stage, the GDS, sign-off,
the project's checks and the hand-off read. Each line of the list names an
instance, its master now, its master after the swap and the miss that it
mends. A line that does not parse, a missing instance or one listed twice,
a master now that differs from the database's, two masters that are not
flavors of one cell, a master missing from the library and an empty list
each stop the stage before any cell changes (tested on a two-cell
database in scripts/test_flow_scripts.py). The list therefore belongs to
one layout: when the touch-up stage's result changes, the stage stops
until the list is written again from that result's misses.

The list of run defects-1 mends the four misses of the project's checks on
its touched result (run record of defects-1, sections 10 and 11), chosen on flat
timing of that result in func mode with the swaps made in the same session
(trial swap-1), at SS and FF, and in shift mode:

* fab_clk against core_clk, 32.4 ps at SS: in each of the widest crossing
  pairs the core_clk end was the later, so the whole fab_clk tree comes later. The
  touch-up's fab_clk step tries a whole delay buffer, some 24 ps at SS,
  and kept none; the last cell of the fab_clk delay chain in RVT adds
  12.0 ps at SS and 3.5 ps at FF (trial: 20.4 ps at SS, 22.9 ps at FF);
* the lead of u_dir_b2_s1 at FF, 28.0 ps: its clock pin's own buffer in
  LVT (trial: 32.8 ps at FF, 49.9 ps at SS);
* flat setup at SS, -1.2 ps from u_port2's u_read.evt_data[68] to u_port3's
  u_read.second: five of the top's cells on the path in SLVT (trial: worst
  flat setup +10.6 ps at SS);
* flat hold at FF, -2.2 ps from u_port3's evt_data[50] into the merge's
  bound_ts[124]: the one top cell of the data path is RVT already, so the
  three buffers above the register's leaf go to SLVT and the capture clock
  comes earlier (trial: bound_ts[124] +3.3 ps, worst flat hold +1.5 ps at
  FF on another merge register).

