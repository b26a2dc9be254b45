.. ============================================================================
.. checks.rst               Project checks beside the sign-off command
.. ============================================================================

=============================
Atrium-DIRCHK Project Checks
=============================

1 Checks
========

The sign-off command judges each level on its own. It does not time the two
levels together, trace scan chains, simulate with unknown values, or measure
the hold-buffer and SLVT shares, and at the top it counts only the top's own
registers in the clock figures. The project's scripts listed below measure
these targets. The make targets are defined in scripts/checks.mk, and
``make checks`` runs them all.

.. table:: Project checks

   ================== ================================= ========== ===========================================
   target             script                            tool       runs on
   ================== ================================= ========== ===========================================
   check-xprop        scripts/xcheck/xcheck.sh          Icarus     RTL of dirchk_top
   check-hold-share   scripts/hold_share.tcl            openroad   database of each level
   check-vt-share     scripts/vt_share.tcl              openroad   database of each level
   check-clocks       scripts/clock_tree.tcl            openroad   database of each level after the tree
   check-flat-timing  scripts/flat_timing.tcl           sta        both levels' netlists and parasitics
   check-scan-shift   scripts/scan_shift/scan_shift.sh  Icarus     stitched netlists and chain lists
   ================== ================================= ========== ===========================================

Every script prints one line per figure in the form
``CHECK name value limit status``, where the limit carries its comparison
(``<=80`` or ``<8.0``) and the status is PASS or FAIL. Lines that begin with
``note:`` explain a figure. A script exits with a non-zero code when any figure
fails. A missing file, tool, report or value fails the figure that needs it,
and never passes it.

2 Inputs
========

The targets read the flow's final views by default. The make variables below
override them, so that a check can run on an earlier stage.

.. table:: Make variables

   ================== ==================================================== =====================================
   variable           default                                              used by
   ================== ==================================================== =====================================
   CHECK_PORT_ODB     build/dirchk_port/results/.../6_final.odb            hold, Vt and clock checks
   CHECK_TOP_ODB      build/dirchk_top/results/.../6_final.odb             hold, Vt and clock checks
   CHECK_PORT_NET     build/dirchk_port/results/.../6_final.v              flat timing, scan shift
   CHECK_TOP_NET      build/dirchk_top/results/.../6_final.v               flat timing, scan shift
   CHECK_PORT_SPEF    build/dirchk_port/results/.../6_final.spef           clock checks, flat timing
   CHECK_TOP_SPEF     build/dirchk_top/results/.../6_final.spef            clock checks, flat timing
   CHECK_PORT_CHAINS  build/dirchk_port/results/.../scan_chains.json       scan shift
   CHECK_TOP_CHAINS   build/dirchk_top/results/.../scan_chains.json        scan shift
   CHECK_PORT_VIEWS   build/dirchk_top/port_views                          clock checks of the top
   CHECK_WORK         build/checks                                         simulations
   CHECK_THREADS      2                                                    openroad and sta
   ================== ==================================================== =====================================

A SPEF path may contain the word CORNER, which each run replaces by SS, TT or
FF, so that the sign-off command's extracted parasitics of each corner can be
used. An empty SPEF variable makes the clock checks estimate the wires from
placement. The flat timing run then fails every figure.

3 Four-State Reset Simulation
=============================

The bench scripts/xcheck/xcheck_tb.sv drives every input of dirchk_top to a
known value and runs all clocks (core_clk at 1.000 ns, fab_clk at 2.000 ns with
aligned rising edges, the link clocks at 0.9997 and 1.0003 ns with their own
phases, scan_clk at 10 ns). All resets are asserted from time zero for their
minimum lengths of Interface Specification, section 8 (11 ns for the link and
core resets, 6 ns for fab_rst_n). Each link sends an Idle record in every
cycle and one exclusive request at 600 ns. At 700 ns the bench reads STATUS
and the LINKN_DROPPED counter of every link over AHB-Lite.

The control outputs are sampled at every falling edge of core_clk from 28 ns,
the latest end of reset plus its recovery time (11 ns and 17 ns for a link),
to 1.2 us. The figures are given below.

.. table:: Reset simulation figures

   ================================ ====== ===================================================================
   figure                           limit  counts
   ================================ ====== ===================================================================
   xprop_unknown_samples            <=0    samples in which vrd_valid, ahb_hreadyout, ahb_hresp or scan_out
                                           is X or Z
   xprop_unknown_reads              <=0    of the nine reads, those that end with X or Z in HRDATA or HRESP,
                                           or not at all
   xprop_refused_reads              <=0    reads that end with ERROR, which a low lnk_live causes
   xprop_links_with_verdict         >=8    links whose request leaves as a verdict with known fields
   xprop_noreset_unknown_samples    >=1    unknown samples in a second run with the resets never asserted
   ================================ ====== ===================================================================

Only the top's pins are observed. STATUS carries every partition's lnk_live,
and a counter read is refused while that link's lnk_live is low. An unknown
evt_valid of a partition reaches vrd_valid through the merge, and a
partition that never raises it leaves its link without a verdict. The second
run must show unknown outputs, or the check could not fail. Icarus does not
support concurrent assertions, so the RTL's own are skipped
(-gsupported-assertions).

4 Hold-Buffer Share
===================

The script sums the area of the hold buffers and of all standard cells of
one level's database and gives the ratio. Taps, fillers and decaps are left
out, and so are the SRAMs and, at the top, the partitions. A hold buffer is
a cell whose instance name is hold<N>, the name that repair_timing -hold
gives, or a cell of the kit's delay cells (HB*) under any name. A buffer added
by hand in an ECO must keep the hold prefix to be counted. The limits are
those of Design Specification, section 6.5, as given below.

.. table:: Hold-buffer limits

   ============ ================== =============
   level        figure             limit
   ============ ================== =============
   dirchk_port  hold_share_pct     under 8%
   dirchk_top   hold_share_pct     under 10%
   ============ ================== =============

A database with no clock tree buffers (clkbuf_*) is taken from before the
tree. Its share is 0%, and a note says that hold repair has not run.

5 Threshold Voltage Share
=========================

The script counts the standard cells of one level by the suffix of their
master (_SL, _L and _R), with the same cells left out as in section 4. A
master of no known flavor fails the check. The SLVT share must be at most 28%
of the cells of each level, and the LVT and RVT shares are printed beside it.

6 Clock Trees
=============

The script reads one level's database after the tree, with the kit's Liberty
files of one corner and the functional SDC, and propagates the clocks. It
reads the SPEF when one is given and otherwise estimates the wires from
placement, with clock wires on M5 as the tree builder assumes them. It runs
once at SS and once at FF.

A sink is a register clock pin, an SRAM clock pin or, at the top, a
partition's clock pin. Its arrival is taken midway between its early and late
rise, which cancels the 5% derates. The insertion is the latest arrival
counted from the clock port, and the skew is the latest arrival less the
earliest. Every sink is rising-edge, so an inverting branch would read half a
period late and fail. The crossing figure is the largest difference between
the capture and launch arrivals over the timed paths from core_clk to fab_clk
and back. The limits are those of Design Specification, section 6.3, as given
below.

.. table:: Clock tree figures

   ======================================== =========== ===========================================
   figure                                   limit (ps)  sinks
   ======================================== =========== ===========================================
   clock_lnk_clk_insertion_CORNER_ps        <=350       partition registers on lnk_clk
   clock_lnk_clk_skew_CORNER_ps             <=80        partition registers on lnk_clk
   clock_core_clk_skew_CORNER_ps            <=80        partition registers on core_clk
   clock_core_clk_own_insertion_CORNER_ps   <=600       top registers and SRAM pins on core_clk
   clock_core_clk_own_skew_CORNER_ps        <=100       top registers and SRAM pins on core_clk
   clock_fab_clk_insertion_CORNER_ps        <=600       top registers on fab_clk
   clock_fab_core_crossing_CORNER_ps        <=30        registers of the core_clk and fab_clk paths
   ======================================== =========== ===========================================

The partition's core_clk insertion is printed as a note, since it counts
toward the top's 600 ps and is judged in the flat run. At the top the
partitions are abstracts, so the core_clk figures there cover the top's own
sinks only. A database without clock tree buffers fails every figure.

7 Flat Timing
=============

The script reads the top's netlist and the partition's netlist, links every
u_portN instance to the partition's module, and reads the top's SPEF and the
partition's SPEF once for each instance (read_spef -path u_portN). It reads
the top's SDC of the mode with the clocks propagated, as sign-off does. Each
session holds one mode and one corner, and the target runs both modes (func,
shift) at SS, TT and FF. Taps and fillers may stay black boxes, but any other
cell without a Liberty view fails the run.

Inside a partition, every path between its link clock and core_clk ends at a
synchronizer or at a FIFO row read after its pointer is synchronized. The
partition's constraints bound these paths without clock latency, so the
bound is the same as at the partition's own sign-off. The flat run therefore
takes each link clock as asynchronous to the other clocks.

The figures are given below. Setup and hold are reported at every corner,
which includes hold at TT. The clock figures come from the functional mode.

.. table:: Flat timing figures

   ================================================ =========== =============================================
   figure                                           limit (ps)  measured over
   ================================================ =========== =============================================
   flat_setup_wns_MODE_CORNER_ps, _tns_             >=0         all paths of the mode
   flat_hold_wns_MODE_CORNER_ps, _tns_              >=0         all paths of the mode
   flat_clock_core_clk_insertion_CORNER_ps          <=600       every core_clk sink of both levels
   flat_clock_core_clk_skew_CORNER_ps               <=100       every core_clk sink of both levels
   flat_clock_lnk_clk_insertion_CORNER_ps           <=350       worst link, from the top port
   flat_clock_lnk_clk_skew_CORNER_ps                <=80        worst partition
   flat_clock_partition_core_clk_skew_CORNER_ps     <=80        worst partition
   flat_clock_fab_clk_insertion_CORNER_ps           <=600       top registers on fab_clk
   flat_clock_fab_core_crossing_CORNER_ps           <=30        registers of the core_clk and fab_clk paths
   ================================================ =========== =============================================

Without both SPEFs a note says that parasitics were not read, and every
figure fails whatever its value.

8 Scan Shift
============

The script flushes a pattern through every chain of a level's stitched
netlist in shift mode (test_mode and scan_en at 1, scan_clk at 10 ns, every
other input at 0). The chains come from the chain list that the flow writes
beside the database, which gives each chain's scan ports and its length. Each
SDFH stage inverts, so a chain of L flops delivers bit j of its pattern at
the falling edge after rising edge L + j, inverted when L is odd. Every chain
gets its own 48-bit pseudo-random pattern. A chain that is longer, shorter,
broken or crossed with another therefore misses some bit of it.

The cell models are written by Yosys from the kit's typical Liberty files of
all three flavors. Their flops update by nonblocking assignment, so a zero-delay
clock tree does not race the shifted data. Liberty gives the ICG cells no
function, so the bench writes their models (a latch open while CLK is low,
passing ENA or SE), and empty ones for taps, fillers and decaps.

The top's run reads both netlists and the SRAM models, and flushes the top's
own chains (64 to 70) and, through its pins, the eight chains of every
partition at bits 8N to 8N+7. The figures are given below.

.. table:: Scan shift figures

   ============================== ====== ===================================================
   figure                         limit  counts
   ============================== ====== ===================================================
   scan_chains_failing            <=0    chains that miss any bit of their pattern
   scan_outputs_without_chain     <=0    scan_out bits that no listed chain drives
   ============================== ====== ===================================================

9 Trial Runs
============

No level had a routed database when the scripts were written, so each was
run on the views that existed. The partition's clock tree in these runs was
built in a separate openroad session (clock_tree_synthesis with BUFx12 LVT,
clock wires on M5) on the flow's placed partition, not by the flow. Its SPEFs
were estimated from placement. None of these figures is a sign-off figure.
The runs are given below.

.. table:: Trial runs

   ================= ============================================================ ==============================================
   script            input                                                        result
   ================= ============================================================ ==============================================
   xcheck.sh         RTL                                                          all five figures pass, 0 unknown samples of
                                                                                  1,172, 1,172 without resets
   hold_share.tcl    placed partition and top (3_place.odb)                       0.00%, no tree
   hold_share.tcl    trial partition tree after repair_timing -hold at FF         5,368 hold buffers, 7.40%, pass
   vt_share.tcl      placed partition, placed top                                 SLVT 8.67% and 11.89%, pass
   clock_tree.tcl    trial partition tree, SS                                     lnk_clk 252.8 ps and 21.7 ps, core_clk skew
                                                                                  12.5 ps (insertion 210.9 ps), pass
   clock_tree.tcl    trial partition tree, FF                                     lnk_clk 155.8 ps and 17.3 ps, core_clk skew
                                                                                  7.6 ps (insertion 120.1 ps), pass
   clock_tree.tcl    placed top                                                   fails, no tree
   flat_timing.tcl   synthesized netlists of both levels, func, SS                every figure fails, parasitics not read
                                                                                  (2 min 49 s)
   flat_timing.tcl   placed top and trial partition with estimated SPEFs, both    lnk_clk at most 309.7 ps and 21.7 ps,
                     modes at SS, TT and FF (make check-flat-timing)              partition core_clk skew at most 12.7 ps,
                                                                                  fab_clk at most 258.2 ps, all pass. Top
                                                                                  core_clk, crossing and slack fail with no
                                                                                  top tree (19 min in all)
   scan_shift.sh     trial partition netlist                                      8 chains, 0 failing (24 s)
   scan_shift.sh     placed top and trial partition netlists                      71 chains, 0 failing (3 min 36 s)
   ================= ============================================================ ==============================================

Each script was also run once on a broken input in build/checks and failed,
as recorded below.

.. table:: Runs on broken inputs

   ================= ============================================================ ==============================================
   script            broken input                                                 result
   ================= ============================================================ ==============================================
   xcheck.sh         RTL copy whose AHB slave leaves hreadyout out of its reset   xprop_unknown_samples 1172, FAIL, exit 1
   hold_share.tcl    placed partition with 8,000 BUFx2 cells named hold<N> added  hold_share_pct 11.27, FAIL, exit 1
   vt_share.tcl      placed partition with every RVT cell swapped for its SLVT    vt_slvt_share_pct 60.48, FAIL, exit 1
   clock_tree.tcl    trial partition tree with eight buffers ahead of one         insertion 396.3 ps, skew 165.2 ps, FAIL,
                     lnk_clk register                                             exit 1
   flat_timing.tcl   placed top, whose core_clk has no tree yet                   core_clk insertion 12,929.1 ps, FAIL, exit 1
   scan_shift.sh     trial partition netlist with one SI moved to skip a flop     chain on scan_out[3] 22 of 48 bits wrong,
                                                                                  scan_chains_failing 1, FAIL, exit 1
   ================= ============================================================ ==============================================

The routed databases, the flow's own clock trees, the top's tree and the
extracted SPEFs did not exist, so no figure has been measured on a final
view. The top's clock check and the hold share after a flow hold repair are
untested on real data.
