.. ============================================================================
.. verification.rst         Testbench, runs and reference model
.. ============================================================================

==============================
Atrium-DIRCHK Verification
==============================

1 Testbench
===========

dirchk_tb is the self-checking top-level testbench of dirchk_top. It drives the
eight link ports, the AHB-Lite port and the four kinds of reset, and checks
every verdict at the east pins against its own model of the rules. It reaches
the design only through its ports, overrides no parameter and writes no file.
It was written from the Interface Specification, the Design Specification and
the Protocol Models, not from the RTL.

1.1 Files
---------

The bench is built by Verilator with --binary --timing after the RTL and the
SRAM models. Its files are listed below.

.. table:: Testbench files

   ========================== ==================================================================
   file                       contents
   ========================== ==================================================================
   tb/dirchk_bench_pkg.sv     record builders, partition_model (decode, tracker, BI table,
                              counters), directory_model (directory, pending-E table, log),
                              link_source (one front end's stimulus), scoreboard
   tb/dirchk_tb.sv            clocks, resets, the design as dut, front ends, release rule,
                              verdict monitor, AHB-Lite master, the runs
   ========================== ==================================================================

The package file must be compiled before dirchk_tb.sv.

1.2 Clocks and drive points
---------------------------

core_clk takes its period from +period_ns. fab_clk runs at twice that period
with its rising edges on core_clk rising edges, and each lnk_clkN at 0.9997
times it, so the links drift against core_clk by one cycle in about 3,300.
Edges are placed from absolute times, so 1 ps rounding does not accumulate.
scan_en and scan_in are held at 0 in every run.

The async run ends with a phase in which every clock root runs on scan_clk.
The functional clocks stop low before their next rising edge, test_mode is
set while every clock is low, and scan_clk runs at ten core_clk periods
(10 ns). The link drivers and the verdict monitor then follow scan_clk. The
AHB port stays idle in this phase, because fab_clk and core_clk run at one
rate there. Afterwards scan_clk stops low, test_mode is cleared and the
functional clocks restart together with aligned rising edges. Because this
run toggles scan_clk, the bench check needs the scan_clk entry of the design
description to give its period of 10 ns. scan_clk is held low in every other
run.

All link clocks share one phase except in the normal and async runs, because
each distinct edge time costs a full evaluation of the design and shared edges
make the runs about three times shorter. The normal run gives link N a phase
of (0.05 + 0.113 N) periods. The async run gives the links the periods below,
all within 1% of the nominal period.

.. table:: Link periods of the async run (times 0.9997 x period)

   ====== ======== ======== ======== ======== ======== ======== ======== ========
   link   0        1        2        3        4        5        6        7
   ====== ======== ======== ======== ======== ======== ======== ======== ========
   factor 0.9915   1.0085   0.9950   1.0050   0.9980   1.0020   0.9935   1.0065
   ====== ======== ======== ======== ======== ======== ======== ======== ========

Inputs are driven 0.3 periods after the rising edge of their clock (0.25 for
AHB), and outputs are sampled 0.8 periods after it (0.85 for AHB), so no input
changes at an edge that samples it.

1.3 Front ends
--------------

Each link has a front end that sends one record per stream and cycle. M2S
carries an Idle record in every cycle with nothing else to send, and S2M is
invalid in such a cycle. A record's timestamp is the count of core_clk periods
since time zero, plus a base for the run and an offset for the link, so all
links share one time base. A run places a record either at a timestamp (it
leaves in the first cycle whose timestamp has reached it), a number of cycles
after another record, or at random. Random traffic sends every record class
and decoded opcode, including ones that make no event, completions with no
request and records on the wrong stream.

The normal, wrap and async runs add some of the features below to their
random traffic:

- Half of the S2M actions get an M2S action in the same cycle. When both
  streams carry a record, one of them is put 1 to 7 ticks behind the other in
  two of three such cycles, but never behind a timestamp that the link has
  already shown, so both orders and ties meet in the partition's compare.
- Idle and DRS records 2 to 4 ticks old make order breaks on both streams.
- Each link's time base gets a small forward offset, so that every link is
  ahead of some of the others and behind the rest.
- A star line set gives each bank a centre line and the eleven lines that
  differ from it in one bit of w[12:2], so that every directory and pending-E
  address bit and every slot select separates two lines in use.

In every run a record without its valid carries random bits, which the
design must ignore. A link can be held silent (both valids low), for a number
of cycles or over a window of its own timestamps. A silent link 7 holds back every release, so a
run can fill the FIFOs with chosen events and then let them leave the root as
one burst in (timestamp, link) order. The directed and models runs set exact
root spacings in this way. A link's time base moves forward only, except
across a reset of that link and in the LATE case of the async run.

1.4 Model in the bench
----------------------

partition_model applies every record at the pins in the cycle in which the
design captures it. It follows the record-to-event table and the tracker and
BI table rules of the Interface Specification, section 4, and it keeps the
nine counters. Its events, in FIFO-entry order, go to the scoreboard with
their pin time, their FIFO entry and their slot.

The scoreboard keeps one queue of expected events per link. A verdict must
match the first expected event of its link with the same kind, timestamp and
index. Events ahead of it in the queue are accounted for as below.

.. table:: Events that a verdict passes over

   ========================================= ==========================================
   event passed over                         outcome
   ========================================= ==========================================
   marked optional (reset window)            counted as discarded, no error
   on a link whose FIFO may fill             counted as dropped, compared with
                                             LINKn_DROPPED at the end
   otherwise                                 error, event lost or overtaken
   one slot of an entry whose other slot     error, half of a FIFO entry lost
   left the design
   ========================================= ==========================================

Each matched verdict is then checked, in release order, by directory_model,
which applies the check and update table of the Design Specification,
section 3.7, the window, the LATE rule and the log. A window write is taken
as a pending switch. The first verdict whose OUTSIDE flag fits only the new
window, or whose event reached the pins after the write completed, performs
the switch and clears the directory. A core reset clears the directory, the
log count and the LATE reference.

1.5 Checks
----------

Every run applies the checks below. A run passes when none fails, every
expected event has left with its verdict and its final register reads agree.

.. table:: Checks of every run

   ================================ =============================================================
   check                            rule
   ================================ =============================================================
   verdict fields                   link, kind, ts and index match an expected event, and class,
                                    other and flags equal directory_model's
   link order                       events of one link leave in FIFO-entry order
   release order                    a verdict that is not LATE never precedes, by (timestamp,
                                    link), the previous one, except from a link that has just
                                    rejoined after a reset or a silence
   LATE                             set exactly when ts is older than the newest timestamp
                                    released since the last core reset, and only on a link
                                    that has just rejoined
   bank spacing                     two checked events of one bank leave at least two cycles
                                    apart
   reset                            no verdict while core_rst_n has been low for four cycles,
                                    nor within 200 cycles after it rises (the sweep)
   sweep hold                       no verdict while STATUS bit 0 shows a sweep, 8 cycles
                                    after it is first seen
   latency                          events marked by a run leave within the bound of section 2.3
   release rule                     a verdict for (ts, i) leaves only after every other link j in
                                    use has shown at its pins, at least 12 cycles before the
                                    verdict, a pair (t, j) ordered after (ts, i). A record needs
                                    8 cycles or more to reach a leaf, and the root chooses an
                                    event 6 cycles before its verdict. Links in reset, links quiet
                                    for 250 cycles and links within 30 cycles of their first
                                    record after such a stretch are exempt, as they may be absent.
   AHB protocol                     an ERROR response takes two cycles, and a transfer waits at
                                    most 140 fab_clk cycles
   wait states                      every OKAY transfer takes the wait states of the register
                                    map (Interface Specification, section 7), and a log read
                                    takes 2 when no violation is queued. A transfer that starts
                                    in the two cycles before a fab reset ends is not counted.
   window write                     the STATUS read that follows a window write back to back
                                    shows bit 0 set
   missing verdict                  every mandatory expected event has left at the end of the run
   counters and log                 all seven counters of each checked link, LOG_COUNT and the
                                    log entries read over AHB equal the bench's own counts
   watchdog                         60,000 core_clk periods
   ================================ =============================================================

2 Runs
======

2.1 Run list
------------

Each run is selected by +test=NAME, and +period_ns is added last. Every run
starts with all resets low for 20 periods, releases them together, waits until
STATUS shows all links live and no sweep, and sets its window. The runs are
given below with the simulated time and the wall time of one run on one
thread.

.. table:: Runs

   ============ ============================================================ ======== ========
   run          content and pass criterion beyond section 1.5                sim (us) wall (s)
   ============ ============================================================ ======== ========
   normal       Random traffic on all links over 20 shared lines and 2       4        0.6
                outside the window, with time-base offsets of 0 to 6 ticks,
                paired streams and order breaks on every link. Every link
                must make every event kind, both violation classes and every
                flag but LATE must show (NO_SNOOP from two BISnps of link 2
                on one line), and all counters and the first 64 log entries
                are read back.
   workload     One event per core cycle in all, link k on timestamps k mod  5        0.2
                8 with lines of bank k mod 4, every event kind, 480 events
                per link. It prints FIGURE verdicts_per_kcycle over a steady
                window of about 3,000 cycles.
   busy         Link 0 at one event per cycle beside seven Idle links, 1,200 21       0.9
                events, none lost and every LINKn_DROPPED zero. The other
                links then jump 48 timestamps ahead, and link 3's events go
                under the latency check. Then the absent links of section
                2.4.
   directed     Register map, wait states and ERROR responses, IDLE and BUSY 15       0.6
                transfers, the write-back and clean evict cases, the forward
                cases, fourteen window cases, the twelve drain cases of
                section 2.6, and a log clear and restart.
   tracker      Every case below on every link, links k and k + 4 together:  9        0.4
                no-completion flood and graded exclusive requests over every
                pending-E slot of every bank, grants ahead of their
                requests, Tag reuse, a tracker and a BI table filled with
                each key twice in consecutive cycles, BIRsp records with
                every undecoded opcode for held and missing BITags, random
                bursts of allocations and matches over the free entries,
                same-cycle allocation and match, and order breaks. A second
                Cmp-S for every Tag of the full tracker must find no entry,
                and the emptied tracker must then take TRACKER_ENTRIES
                requests again. Then every entry of both tables takes a
                line once more in the complemented window, with the
                complemented index, so that each line bit of each entry is
                seen in both states. Every table counter of every link must
                move. The random bursts can outrun the root, so drops are
                allowed and must equal LINKn_DROPPED.
   drops        Two events per cycle on links 2 and 5, with LINKn_DROPPED    36       1.4
                read during the drops, then a link 5 reset with counter
                reads. Then a core reset while the FIFO of link 0 is full,
                with two events per cycle from the reset's first cycle on,
                which must leave LINK0_DROPPED unchanged (section 2.7).
                Then three counters of every link (Tag reuse, unmatched
                Cmp-S and S2M order breaks) step in each of 32,900 cycles,
                so that bit 15 is set, and are read back.
   log          300 class 2 violations at one per cycle during 512 back-to-  7        0.3
                back log reads, then all 256 entries and LOG_COUNT.
   wrap         Random traffic over a star line set, then the timestamp walk 34       1.8
                of section 2.5 through the wrap, then random traffic to
                1,500 ticks after it, with no LATE flag.
   async        Random traffic over a star line set with link periods within 8        0.7
                1%, and link 6 silent for 400 cycles and then 150 timestamps
                behind for 20 cycles, so that its events are LATE. Then 200
                scan_clk cycles of random traffic with every clock root on
                scan_clk (section 1.2), whose events must all leave in that
                phase.
   resets       Each reset alone in mid-traffic with an access in the first  6        0.3
                cycle after it, window writes that start in either of the
                two cycles before a fab reset ends, each reset at its
                minimum length alone, and all together.
   reset_sweep  Resets asserted in each cycle of an AHB read into core_clk,  5        0.3
                of a link counter read and of an event's FIFO write and
                read.
   models       The testbench cases T1 to T8 of the Protocol Models.         3        0.1
   ============ ============================================================ ======== ========

The twelve runs simulate about 153 us together. In the sign-off command's
bench check, which runs them three at a time on a shared machine, they took
7.6 s of wall time in all, against the 40 s allowed, and the wall times above
are from that check.

2.2 Minimum reset lengths
-------------------------

The runs use the minimum lengths of the Interface Specification, section 8:
11 ns for lnk_rst_nN and core_rst_n, 6 ns for fab_rst_n and 11 ns for all
resets together. They scale with +period_ns.

2.3 Latency bound
-----------------

Where the merge cannot wait, an event must reach the east pins within the
bound derived below from the specification's limits and stage counts, taken
from the lnk_clk edge that captures the record.

.. table:: End-to-end latency bound

   ================================================== ==========================
   part                                               allowance
   ================================================== ==========================
   pin to FIFO write (limit)                          6 lnk_clk cycles
   write pointer synchronizer and capture             3 core_clk cycles
   read side head register                            2 core_clk cycles
   leaf, middle node and root                         3 core_clk cycles
   root hold for a busy bank, and one spare cycle     2 core_clk cycles
   root choice to east pin (limit)                    8 core_clk cycles
   total at the nominal periods                       24.0 ns
   ================================================== ==========================

Where other links carry random traffic, an event can also wait for their
bounds and for other events at the root and the banks. The absent-link checks
of section 2.4 therefore use a bound of 140 ns. The longest latency seen there
was 54 ns over twelve seeds, and a link that wrongly holds the others back
holds them for the 160 checked cycles or more.

2.4 Absent links
----------------

The busy run makes links absent while the others carry traffic, in the order
below. While the merge must wait for a silent link, the others run at a light
rate, so that their FIFOs hold all that waits, and the release rule checks
every verdict. Once the silent links have been idle for 300 cycles, the others
run at a higher rate for 160 cycles, and their events must leave within the
bound of section 2.3.

.. table:: Absent-link cases of the busy run

   ========================= ==========================================================
   case                      what the silent links do
   ========================= ==========================================================
   each link alone           sends Idle only for 40 cycles, so that its last entry is a
                             marker, and then nothing
   each pair under a leaf    the same, with the upper link 60 ticks ahead, so that the
                             two leave different bounds behind
   each four under a middle  the same, with the upper pair 60 ticks ahead
   node
   each link reset           runs 200 ticks ahead with Idle only, is reset and sends
                             nothing after its reset, so that it is live, has shown
                             nothing and has left a bound ahead of the others
   each link reset, then     the same, but once lnk_live is high it sends one Idle
   one record                record stamped with the newest timestamp that it showed
                             before the reset, and then nothing
   ========================= ==========================================================

A link that has shown nothing since lnk_live rose holds every other link
back until it has been idle for 256 cycles (Interface Specification,
section 6), so the release rule must find no verdict in that stretch. After
each case every link moves forward to the same time base again.

In the last case the record is the first since the reset and the FIFO is
empty, so the partition must write a marker with its timestamp (Interface
Specification, section 6), although an entry with the same timestamp was
written before the reset. That bound is about 150 ticks ahead of the others,
so their events are checked against the bound of section 2.3 for the 100
cycles that follow the record. A partition that compared the record with its
last entry from before the reset would write no marker, and the others would
wait for the 256 idle cycles.

2.5 Timestamp walk
------------------

The wrap run walks the 40-bit timestamp range from the top bit down. For each
bit i from 40 to 12, where bit 40 stands for the wrap, every link jumps
forward twelve times to 16 ticks before the next odd multiple of 2^i, which
turns over bit i together with every bit below it. No jump exceeds 2^38
ticks, and a longer distance is covered in steps of just under 2^38, each of
which releases one event. Every compare in the design, and the LATE reference
in particular, thus stays within the 2^39 that the Interface Specification,
section 1, allows.

At each point every leaf, with a its lower and b its upper link, runs one of
the cases below, which put two of its inputs on either side of the point. At
the first four points of a bit, leaf L runs case (n + L) mod 4 at the n-th
point. At the next eight, one leaf in turn runs case 4 or 5 and the others
run case 0 or 1, so that their events at P can show a bound that is too high.
Every leaf thus meets every case for every bit.

A crossing puts two bounds on either side of bit i, so it never compares two
bounds that agree above a bit and both have it set. Four more points per bit
therefore give each leaf in turn case 6, for every bit from 38 down to 2,
while the other leaves run case 0 or 1. For bits 11 to 2 these are the only
points, and the points are reached by ordinary counting. The walk has 497
points in all, the wrap included.

.. table:: Cases of a leaf at a point P

   ====== ===================================== =============================================
   case   setup                                 order that must leave
   ====== ===================================== =============================================
   0      b runs 3 ticks ahead, a sends an      (P - 1, a) before (P, b), from a compare of
          event at P - 1 and b one at P         two heads
   1      a runs 3 ticks ahead, a sends an      (P - 1, b) before (P, a), from a compare of
          event at P and b one at P - 1         two heads
   2      a is silent from P for 16 ticks, b    (P, a) before (P, b), from a's bound below P
          sends an event at P, and a then       against b's head
          sends one stamped P
   3      b is silent from P for 16 ticks, a    (P - 1, b) before (P, a), from a's head
          sends an event at P, and b then       against b's bound below P
          sends one stamped P - 1
   4      a is silent from P + 1 and b from P,  no event of another leaf at P leaves before
          for 16 ticks each                     b shows P again, from the compare of a's bound
                                                on P with b's bound below it
   5      a is silent from P and b from P + 1,  the same for a, from the compare of a's bound
          for 16 ticks each                     below P with b's bound on it
   6      a is silent from P + 1 and b from     the event at P + 1 does not leave before a
          P + 3, for 16 ticks each, and the     shows P + 1 again, from the compare of a's
          lower link of the next leaf sends an  bound on P with b's bound on P + 2
          event at P + 1
   ====== ===================================== =============================================

Cases 0 to 3 show a wrong result in the order of the leaf's own verdicts,
and cases 4 to 6 through the release rule. Every link also sends an event on
each stream in one cycle at P + 24, one of them a tick older than the other,
and the links' offsets are drawn again at every jump.

2.6 Drain before a sweep
------------------------

The drain cases of the directed run place a window write beside a lone event,
so that the drain must wait for an event that is still in the dispatch
register. Each trial first leaves state in the first directory word and the
first pending-E word of bank 0 that the sweep clears: GRANT_E to host 2 at
w = 16, and REQ_E from host 4 at w = 20 answered by a plain Cmp. A lone EVICT
from host 5 at w = 1040, on other words of bank 0, is then released as a
burst of one, and WINDOW_LO is written with the other base of the pair. The
twelve trials move the write over six core cycles around the EVICT's choice,
two trials one core cycle apart for each step. In the new window, GRANT_S to
host 3 at w = 16 and REQ_E from host 3 at w = 20 must find both words
cleared. The run fails unless the EVICT was checked in the old window in some
trials and in the new one in others.

A sweep that started with the event still in the dispatch register would let
the event's B0 read take the SRAM address in the sweep's first cycle, so the
first words of the bank would keep their old state. A copy of the RTL whose
drain ignored the dispatch register failed two of the twelve trials, with
S_OWNED on the GRANT_S probe.

2.7 Core reset with a full FIFO
-------------------------------

A core reset also clears the write end of every FIFO, through each
partition's handshake, and the events of records that arrive while a write
end is in reset are discarded without being counted (Interface
Specification, section 8). The drops run holds the merge with a silent link
7, sends 48 events from link 0 at one per cycle, so that its FIFO fills and
the rest are dropped, and reads LINK0_DROPPED once the drops have ended.
core_rst_n then falls 0.2 periods after a lnk_clk edge of link 0, and from
the next edge on link 0 sends an EVICT and a BISnp in every cycle.

The core reset reaches the link domain through its own two-flop synchronizer
(Design Specification, section 2.3), which acts within three lnk_clk edges
when one edge is allowed for metastability. A record takes five stages from
the pins to the FIFO write (Design Specification, section 3.2), so none of
these events can reach the write end before it is in reset, and
LINK0_DROPPED must read the same value after the reset as before it. A link
0 reset then clears the counters, because the drops before the core reset
left no verdicts by which the bench could count them.

3 Review Findings
=================

The coverage of each finding of the design review is given below.

.. table:: Coverage of the review findings

   ====== ==================================================================================
   id     covered by
   ====== ==================================================================================
   DR-1   The busy run sends 1,200 events from link 0 at one per cycle beside seven Idle
          links. Every verdict is checked, and LINK0_DROPPED to LINK7_DROPPED must read
          zero.
   DR-2   The evict cases of the directed run give GRANT_E, a MemWr or MemWrPtl with
          Meta0-State Invalid and then GRANT_S to another host, and GRANT_S, MemClnEvct and
          then GRANT_E to another host, all without violation. A write-back with
          Meta0-State Shared must still give S_OWNED. T7 and T8 of the models run add the
          model's traces.
   DR-3   The tracker run sends on every link 48 MemSpecRd (No-Op), 48 MemRd SnpCur and 48
          SnpData requests answered by plain Cmp, then 2 x TRACKER_ENTRIES graded requests
          that must all be tracked. It also covers Tag reuse (the new line wins), a full
          tracker and a full BI table on every link.
   DR-4   The window cases of the directed run release GRANT_E to host 2 on a word of the
          old window, write WINDOW_LO around its release, and follow with EVICT and
          GRANT_S on the same word of the new window, which must see a cleared directory.
          Fourteen trials move the write over seven cycles around the GRANT_E, and three of
          them put it between the two events. The drain cases of section 2.6 place the
          write beside a lone event in the dispatch register. T6 of the models run rewrites
          the window with its own value.
   DR-5   In the drops run, LINK2_DROPPED and LINK5_DROPPED are read throughout two-event
          drops. They must never fall and must end equal to the bench's count. Reads of
          link 5's counters during its reset must get ERROR.
   DR-6   The bench does not cover it. It is a timing finding for the leaf paths.
   DR-7   The log run makes 300 violations at one per cycle during 512 back-to-back log
          reads. Every read returns zero or the final entry, the 256 entries and LOG_COUNT
          are exact afterwards, and no read waits over 140 fab_clk cycles.
   DR-8   The bench does not cover it. It is a hold finding for the SRAM pins.
   ====== ==================================================================================

4 Required Cases
================

The other cases that the testbench must cover are given below with their run.

.. table:: Required cases

   ================================== ================================================================
   case                               run and method
   ================================== ================================================================
   GRANT_S to host 1, then GRANT_E    directed, in ten bursts with 0 to 6 events of other banks
   to host 2, on the same line and    between the pair. E_SHARED is required each time, and a later
   on another slot of one word, at    probe checks that both updates stand. Root spacings of 2, 3, 4
   the closest spacing and at 2 to 5  and 5 cycles must all be seen, and 2 to 7 were seen.
   cycles
   T1 to T3, COMPETING at spacings    models, with REQ_E from hosts 0 and 1 and 0, 2 or 3 events of
   of two, three and four             other banks between them. The spacing is measured.
   T4, REQ_E on another slot          models
   T5, S_OWNED adjacent and with two  models, with the spacing measured
   events between
   T6, forward across a sweep         models, with WINDOW_LO rewritten with its own value
   T7 and T8, write-back and clean    models
   evict without BISnp
   timestamp wrap, and every          wrap, with the walk of section 2.5
   timestamp bit turning over
   every event kind, both classes     normal, with a coverage check per link, and tracker, which
   and every partition copy           runs every table case on every partition copy
   a link absent, rejoining, and      busy, with the cases of section 2.4 for every link, leaf and
   live without having shown          middle node
   anything
   every clock root on scan_clk       async, last part
   FIFO full and drops                drops, also with a core reset while the FIFO of link 0 is full
   register access and ERROR          directed, with unmapped addresses, sizes 0, 1 and 3, writes to
   responses                          read-only registers, an alias above bit 11, the reserved bits
                                      of WINDOW_HI, CONTROL read as zero, an unselected write and
                                      IDLE and BUSY transfers
   reset of each domain alone in      resets. Records sent during the link 3 reset must leave no
   mid-traffic, with an access in     trace, and a request sent before it is gone after it. During
   the first cycle after              the core reset LOG_COUNT, STATUS, a log entry and a link counter
                                      must get ERROR, and LOG_COUNT is read in the first fab_clk
                                      cycle after it. WINDOW_LO is written in the first fab_clk cycle
                                      after the fab reset, and in each of the two cycles before it
                                      ends, when the write must be held and then completed.
   minimum lengths alone, together    resets
   and from a random state
   reset in each cycle of a transfer  reset_sweep, with a core reset at eight half-cycle offsets of an
   between clocks                     AHB read into core_clk, a link 4 reset at six offsets of a read
                                      of its counter, a fab reset at four offsets of a read, a link 5
                                      reset at eleven cycles of an event's path and a core reset at
                                      sixteen
   window write while an event is in  directed, with the drain cases of section 2.6
   the dispatch register
   end-to-end latency                 busy, second part
   pin to FIFO write, and choice to   the latency check of section 6, outside the testbench
   verdict as a constant
   ================================== ================================================================

5 Reference Model
=================

model/dirchk_ref.py is the Python model of the same rules: record fields,
record to event decode, tracker and BI table rules with their counters, the
merge order by (timestamp modulo 2^40, link), directory and pending-E checks
and updates, window, LATE, the log and the register map. model/test_dirchk_ref.py
holds 102 pytest cases taken from the tables of the Interface Specification and
the Design Specification, and cases for DR-1, DR-2, DR-3, DR-4, DR-5, DR-7 and
the forward case. They run with python3 -m pytest model.

6 Latency Check
===============

Two latencies of the Design Specification, section 4, are not measured by the
sign-off command: from a record at the partition pins to the FIFO write of
its event, at most 6 lnk_clk cycles, and from the root's choice of an event to
its verdict at the east pins, a constant of at most 8 core_clk cycles.
scripts/latency/latency.sh measures both in a bench of its own
(latency_tb), which Verilator builds from the file list of design.json and the
SRAM models. Unlike dirchk_tb, this bench reads internal signals. The module
latency_port_monitor is bound into every dirchk_port and watches its pins and
its FIFO write decision, and the bench watches the root's pop and the B2
stage of each bank. The RTL's own latency assertions are switched off there,
so that a miss is measured and printed rather than stopping the run.

All eight links carry every event kind on random lines, one in eight of them
outside the window, with link periods spread by 0.7% either way. Link 7 falls
silent for 500 cycles and then runs 400 ns behind for 60 cycles, so that its
events are LATE, and WINDOW_LO is written in mid-traffic, so that the root
holds for a drain and a sweep. Timestamps count 100 ps steps of the capture
time and S2M adds one step, so every record of a stream has its own
timestamp, which finds the record of each event at the FIFO write.

The partition latency is counted from the cycle in which the record is at
the pins to the first cycle in which a FIFO row holds its event. The verdict
latency is counted from the cycle in which the root is popped to the cycle in
which vrd_valid is high, and each verdict's link, kind, timestamp and index
must match the chosen events in order. A bank's result reaches the pins two
cycles after its B2 cycle, and these arrivals are counted with the verdicts,
so that a bank out of step with the bypass shows as a second value. The
figures of the run against the present RTL are given below.

.. table:: Latency check results

   ======================== ========= ========= ==========================================
   figure                   value     limit     content
   ======================== ========= ========= ==========================================
   fifo_latency_cycles      5         <= 6      longest over the eight copies; every copy
                                                had 5 as its shortest and longest
   fifo_events              18,326    >= 5,000  events measured at the FIFO write
   verdict_latency_cycles   6         <= 8      longest from choice to east pin
   verdict_latency_values   1         1         distinct values over all verdicts and
                                                bank results
   verdict_events           18,326    >= 5,000  verdicts matched to their choice
   verdict_bank_results     15,982    >= 1,000  bank results measured
   verdict_late             7         >= 1      LATE verdicts, which take the bypass
   verdict_outside          2,338     >= 1      verdicts outside the window
   fifo_unmatched           0         0         events with no record at the pins
   verdict_unmatched        0         0         verdicts without their choice, or choices
                                                without a verdict
   verdict_sweeps           2         >= 2      sweeps seen (core reset and window write)
   ======================== ========= ========= ==========================================

The check failed as it must with LATENCY_VERDICT_LIMIT=5 (verdict_latency_cycles 6), on an RTL copy with two more input registers in the partition (fifo_latency_cycles 7), on one with a fifth bypass stage (verdict_latency_values 2) and with no Verilator on the path.

The build takes about 15 s on four threads and the run about 5 s.

7 Readings of the Specification
===============================

Where the specification leaves a choice open, the bench and the model take
the readings below.

.. table:: Readings taken where the specification is open

   ===================================== =============================================================
   subject                               reading
   ===================================== =============================================================
   vrd_other with class 0                zero
   OUTSIDE on a LATE event               set when the line is outside the window, as for any event
   flags of an unchecked event           LATE and OUTSIDE only
   BIRSP_S from a host that is not the   exclusive is cleared, as the table says without condition
   owner
   undecoded opcode with SnpData or      no event and no tracker action
   SnpInv
   tracker full while a completion frees allocation is decided first, so the request is untracked
   an entry in the same cycle            (the bench never makes this case)
   two records of one cycle on the two   allowed with different timestamps, as long as neither is
   streams                               older than a record of an earlier cycle
   a link's time base jumping forward    allowed, since no record is then older than an earlier one
   first record after a link or core     may be taken or discarded; if its event leaves, it is checked
   reset                                 
   counter read cut by a reset           OKAY with the old value or zero, or ERROR
   ===================================== =============================================================

8 Results Against the RTL
=========================

The twelve runs were made against the RTL of the commit whose AHB slave
holds the phase of a transfer cut by a reset, with TRACKER_ENTRIES at 32, and
again with the cases of sections 2.4 and 2.7 and the tracker run's refill and
complemented window added. All of them pass with Verilator's own default
seed, with seeds 1 to 6, and with seeds 1 to 6 and random initial values, and
the sign-off command's bench check passes at both levels. The figures below
are from seed 1, which the sign-off command uses.

.. table:: Results against the RTL

   ============ ========= ====================================================================
   run          result    note
   ============ ========= ====================================================================
   normal       pass      every kind on every link, both classes, every flag but LATE
   workload     pass      FIGURE verdicts_per_kcycle 1000
   busy         pass      link 3 latency under 24.0 ns; absent-link latency 44.7 ns at most,
                          against 140 ns
   directed     pass      every wait state as the register map gives it; spacings 2 to 7
                          seen; 3 of 14 window writes between the two events; the drain
                          cases' EVICT checked 8 times in the old window and 4 times in the
                          new
   tracker      pass      every table counter moved on every link; no drop with seed 1 or
                          with Verilator's default seed
   drops        pass      LINK0_DROPPED 26 before and after the core reset with a full FIFO;
                          LINKn_REUSE, LINKn_UNMATCH and LINKn_ORDER past 32,900 on every link
   log          pass      first 256 of 300 violations logged
   wrap         pass      497 points of the walk, no LATE flag
   async        pass      every event of the scan_clk phase left in it
   resets       pass      both held window writes completed
   reset_sweep  pass
   models       pass
   ============ ========= ====================================================================

The coverage check of the sign-off command passes at both levels, with the
figures below. The partition's configuration runs the workload run alone and
counts dirchk_port as it stands in the top (u_port0).

.. table:: Coverage check

   ============ ============ ============ ==========================================
   level        lines        branches     runs
   ============ ============ ============ ==========================================
   dirchk_top   99.6%        99.0%        all twelve
   dirchk_port  96.9%        92.9%        workload
   limit        90%          90%
   ============ ============ ============ ==========================================

At the top the three branches left are a counter select above 8, which the
AHB slave never produces, a held AHB transfer that meets a third reset edge,
and a violation in the same cycle as a log clear. In the partition the
workload run steps none of u_port0's counters, and it does not reach the
scan_clk root, a BIRSP_S, an S2M record that alone raises the newest
timestamp, an undecoded record class, the counter select above 8 or a
request whose Tag is already held.

The mutant check catches the counts below at each level. The draw depends
only on the RTL's text, and the second draw was taken with --seed 2. The
partition's check runs the twelve runs with dirchk_port mutated where it
stands in the top.

.. table:: Mutant check

   ============ ======== ====================== ====================== ============================
   level        draw     all modules            control logic          limit
   ============ ======== ====================== ====================== ============================
   dirchk_top   default  26 of 30               20 of 20               26 of 30 and 14 of 20
   dirchk_top   seed 2   28 of 30               19 of 20               26 of 30 and 14 of 20
   dirchk_port  default  28 of 30               19 of 20               26 of 30 and 14 of 20
   dirchk_port  seed 2   29 of 30               20 of 20               26 of 30 and 14 of 20
   ============ ======== ====================== ====================== ============================

In the partition's second draw one of 21 control mutants (the NDR class
compare of the grant decode stuck at 1) was proved to change no output and
was replaced.

Two survivors of the top's second draw were caught after the bench was
improved. The drain before a sweep that ignored the dispatch register is
caught by the drain cases of section 2.6. The leaf 2 compare of two bounds
with the term ~second[11] stuck at 1 is caught by case 6 of the walk
(section 2.5), through the release rule.

The partition's default draw first caught 25 of 30 and 18 of 20. The
mutants below were caught after the bench was improved, each by the case
given.

.. table:: Partition mutants caught by later cases

   ======== ============================================ ==========================================
   draw     mutant                                       caught by
   ======== ============================================ ==========================================
   default  tracker release vector bit 8 stuck at 0,     tracker, the second Cmp-S of the full
            so entry 8 is never freed                    case, which made a GRANT_S
   default  core reset not seen by the link domain's     drops, section 2.7: LINK0_DROPPED read 28
            synchronizer, so the write end is held only  after the reset against 26 before
            once the core's handshake comes back
   default  the marker decision ignores a reset, and     busy, the reset case of section 2.4 with
            compares with the last entry from before it  one record, whose marker never came
   default  BIRsp opcode decode stuck at 1, in the       tracker, the undecoded BIRsp opcodes,
            control draw                                 which made BIRSP_S events
   seed 2   BI table entry 13 line bit 16 stuck at 1     tracker, the complemented window, where
                                                         the BIRSP_I verdicts came out OUTSIDE
   ======== ============================================ ==========================================

The survivors and the reason each is left are given below.

.. table:: Surviving mutants

   ============ ======== =================================== =================================================
   level        draw     mutant                              reason
   ============ ======== =================================== =================================================
   dirchk_top   default  counter bit 23 of a Gray counter    needs a count of 2^23, over 8 ms of simulated
                         (link 2, Tag reuse)                 traffic
   dirchk_top   default  directory write data bit 148 of     a bit of a slot that is always written as zero,
                         bank 0 stuck at 0                   so the mutant changes no state
   dirchk_top   default  core reset of read_done in the log  read_done can only be 1 while the AHB slave
                         ignored                             waits in a log read, and a core reset ends that
                                                             read with ERROR at the next fab_clk edge before
                                                             the stale read_done is seen, so no port shows a
                                                             difference
   dirchk_top   default  fab reset seen as ended when a      a transfer that starts in the first cycle after
                         held transfer leaves its hold       fab_rst_n rises completes one fab_clk cycle
                                                             earlier, with the same effect. The Interface
                                                             Specification, section 8, does not give the
                                                             wait states of a held transfer, so the bench
                                                             cannot require either
   dirchk_top   seed 2   link 1's clock root mux with its    the link domain then samples on the falling
                         functional input inverted           edge. Records change 0.3 periods after the
                                                             rising edge, inside the input budget, so the
                                                             falling edge samples the same sequence, and the
                                                             half-cycle shift cannot be told from another
                                                             phase of the asynchronous link clock
   dirchk_top   seed 2   directory write data bit 218 of     an unused slot bit (bit 26 of slot 2), read
                         bank 1 inverted                     back but never used
   dirchk_top   seed 2   bank 2 directory read enable with   control draw; extra SRAM reads while the bank
                         its valid stuck at 1                is idle, which the read register, loaded only
                                                             when B1 is valid, never takes
   dirchk_port  default  bit 29 of the lowest-set-bit mask   it matters only for a code whose lowest set bit
                         of a Gray counter stuck at 1 (link  is bit 29 or above, and the first such code is
                         0, M2S order breaks)                that of the count 2^30 - 1. At one step per
                                                             lnk_clk cycle this needs 1.07 s of simulated
                                                             traffic, about 15 hours of the bench
   dirchk_port  default  the read pointer cleared from the   the read end is held throughout the hold with
                         start of the core's hold, without   evt_valid low, and the write end is already
                         waiting for the write end's         held when the cleared pointer reaches it. A
                         acknowledge                         link reset holds it at once, and the link
                                                             domain's synchronizer of the core reset acts
                                                             within three lnk_clk edges, while the pointer
                                                             needs four core_clk and two lnk_clk edges.
                                                             Both pointers end at zero as before. Only
                                                             evt_data differs during the hold, while
                                                             evt_valid is low, and the merge ignores it, so
                                                             no port of the top shows it
   dirchk_port  default  link reset of the L2 EVICT decode   at the first edge of a link reset the register
                         register lost, in the control draw  takes the decode of the record in L1, but L1's
                                                             valid is cleared at that edge, so the register
                                                             is zero again at the next edge, at which L3 is
                                                             still in reset. A link reset of the 11 ns
                                                             minimum holds the synchronized reset for ten
                                                             lnk_clk edges or more, so nothing reaches L4
   dirchk_port  seed 2   the link's FIFO reset request ends  the core answers within seven edges of the pin
                         with the link reset instead of at   falling (two synchronizers and the hold
                         the core's answer                   register), and a link reset of the 11 ns
                                                             minimum holds the synchronized reset for ten
                                                             lnk_clk edges or more. The answer is therefore
                                                             always there when the reset ends, and the
                                                             request ends in the same cycle either way. Only
                                                             a shorter pulse, whose result is undefined,
                                                             could show the difference
   ============ ======== =================================== =================================================

9 Known Weaknesses
==================

The bench has the weaknesses below.

- Its rules are a second implementation of the same specification by one
  engineer, checked against the Python model only through the specification.
  A rule that both read the same wrong way passes.
- Link and core reset windows make events optional, so an event lost just
  after a reset (before lnk_live is seen high over AHB, plus 16 cycles) goes
  unnoticed.
- Drops are inferred from later verdicts and from the end of traffic. On the
  drop links a late verdict that arrives after its expiry (400 cycles) is
  reported as unexpected, not as late.
- Throughput is measured only in the workload pattern, with every event kind
  but balanced banks. Bank conflicts at full rate are covered only by the
  forward and models bursts.
- The window switch is resolved from the OUTSIDE flag. A window rewritten with
  its own value is only tested with no events in flight (T6).
- The release rule is a necessary condition only. It counts every record
  that reached the pins 12 cycles before the verdict, some 5 cycles more
  than the merge can have seen, and it lets a link count as absent after 250
  quiet cycles and for 30 cycles after it comes back, so a release that is
  early by a few cycles passes.
- The latency bounds of sections 2.3 and 2.4 are derived, not specified, and
  cover one link under one pattern and the absent-link cases.
- The walk of section 2.5 crosses bits 12 to 40 of the leaves' compares in
  cases 0 to 5, and compares two bounds inside one block of each bit from 38
  to 2 in case 6. A head below the point against a silent upper link's bound
  above it, and the reverse, are met only by chance, and a wrong bound shows
  only where another link has an event between the bounds. Bits below 12 turn
  over in every run by ordinary counting, but the crossing cases are not
  placed there.
- Counter and LOG_COUNT reads during traffic are checked only for
  monotonicity (drops) or for a value among zero and the final one (log).
  Counter bits 16 and up are never set.
- The scan_clk phase runs with scan_en low only and with the AHB port idle.
  Scan shift is the scan script's.
- The core reset with a full FIFO (section 2.7) is made on link 0 only, at
  one phase of core_rst_n against lnk_clk, and the drops before it are
  checked only as a value that the reset must not change.
- The drain before a sweep is tested with the lone EVICT of section 2.6 on
  bank 0 only, and only its effect on the first words of that bank is
  probed. A violation in the same cycle as a log clear is not made.
- The wait states of an AHB transfer held across the end of a fab reset are
  not given by the Interface Specification, section 8, so the bench does not
  count them. A hold that ends one cycle early (the default mutant draw's
  survivor in the AHB slave) is not seen.
- DR-6 and DR-8 are physical findings that the bench does not reach.

The latency check of section 6 has the weaknesses below.

- It runs one traffic pattern at the nominal core and fab periods, with no
  reset after the first and no scan_clk phase.
- It reads internal signals (the root's pop, the dispatch window and LATE
  decision, each bank's B2 valid and each partition's FIFO write), so a
  renamed signal stops the build, which fails the check.
- It matches an event to its record by timestamp, which holds only for its
  own traffic, where no two records of a stream share one.
