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
   tb/dirchk_bench_pkg.sv     record builders, partition_model (decode, tracker, BI table with
                              pending lines, counters), directory_model (directory, pending-E
                              table, log), link_source (one front end's stimulus), scoreboard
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
make the runs about three times shorter. In reset_sweep the links run at the
core_clk period, so that every trial of a sweep meets the same phases
(section 2.9). The normal run gives link N a phase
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

BISnps are 45% of the random S2M actions, and a quarter of them are block
BISnps, with each of the four codes of line[1:0] equally likely. A line
BISnp, and a block BISnp with code 00, gets one BIRsp of any of the six
opcodes. A block BISnp with another code gets one block BIRsp in half of the
cases and is otherwise answered line by line, with LowAddr, in random order.
In a third of these an extra line BIRsp with a random LowAddr is put among
the answers, and in a quarter the last answers are replaced by one block
BIRsp. The share is kept low because a block BISnp makes up to eight
events. With half of the BISnps as block BISnps and BISnps at 60% of the
actions, the FIFOs overflowed behind the sweep of a core reset in the resets
run, where no event may drop.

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
their pin time, their FIFO entry and their slot. An event of several lines
goes as one expected event per line, in ascending line order, each with the
entry and slot of the event. The bench keeps its own kind codes, those of
vrd_kind in the Interface Specification, section 4.2.

The scoreboard keeps one queue of expected events per link. A verdict must
match the first expected event of its link with the same kind, timestamp and
index. Events ahead of it in the queue are accounted for as below.

.. table:: Events that a verdict passes over

   ========================================= ==========================================
   event passed over                         outcome
   ========================================= ==========================================
   marked optional (reset window)            counted as discarded, no error
   on a link whose FIFO may fill             counted as dropped, once for all the
                                             lines of an event, compared with
                                             LINKn_DROPPED at the end
   otherwise                                 error, event lost or overtaken
   part of an entry (a slot or a line of an  error, part of a FIFO entry lost
   event) whose other part left the design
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
   link order                       events of one link leave in FIFO-entry order, and the
                                    lines of one event in ascending order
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
   core reset clears                an event that has not left four cycles after core_rst_n
                                    falls never leaves, nor does the event of a record that
                                    reaches the pins until four cycles before core_rst_n rises
   link reset edges                 a record captured at the first two lnk_clk edges after
                                    lnk_rst_nN rises is not taken, and one captured at the third
                                    edge is taken (section 2.8)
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
   watchdog                         60,000 core_clk periods, 150,000 in reset_sweep
   ================================ =============================================================

2 Runs
======

2.1 Run list
------------

Each run is selected by +test=NAME, and +period_ns is added last. Every run
but resets and reset_sweep starts with all resets low for 20 periods, releases
them together, waits until STATUS shows all links live and no sweep, and sets
its window. The power-on of those two runs is given in section 2.8. The runs are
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
                flag but LATE must show (NO_SNOOP from three BISnps of link
                2 on one line), block BISnps of every code and line BIRsps
                to block entries with and without a pending line must occur
                (link 2 also gets one block BISnp answered line by line),
                and all counters and the first 64 log entries are read
                back.
   workload     One event per core cycle in all, link k on timestamps k mod  5        0.2
                8 with lines of bank k mod 4, every event kind but BIRSP_E,
                line BISnps only, 480 events per link. It prints FIGURE
                verdicts_per_kcycle over a steady window of about 3,000
                cycles.
   busy         Link 0 at one event per cycle beside seven Idle links, 1,200 21       1.1
                events, none lost and every LINKn_DROPPED zero. The other
                links then jump 48 timestamps ahead, and link 3's events go
                under the latency check. Then the absent links of section
                2.4.
   directed     Register map, wait states and ERROR responses, IDLE and BUSY 20       2.2
                transfers, the write-back and clean evict cases, the forward
                cases, fourteen window cases, the twelve drain cases of
                section 2.6, the back-invalidate cases of section 2.10,
                and a log clear and restart.
   tracker      Every case below on every link, links k and k + 4 together:  9        0.5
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
   drops        Two events per cycle on links 2 and 5, with LINKn_DROPPED    36       1.7
                read during the drops, then a link 5 reset with counter
                reads. Then a core reset while the FIFO of link 0 is full,
                with two events per cycle from the reset's first cycle on,
                which must leave LINK0_DROPPED unchanged (section 2.7).
                Then three counters of every link (Tag reuse, unmatched
                Cmp-S and S2M order breaks) step in each of 32,900 cycles,
                so that bit 15 is set, and are read back.
   log          300 class 2 violations at one per cycle during 512 back-to-  7        0.4
                back log reads, then all 256 entries and LOG_COUNT.
   wrap         Random traffic over a star line set, then the timestamp walk 34       1.7
                of section 2.5 through the wrap, then random traffic to
                1,500 ticks after it, with no LATE flag.
   async        Random traffic over a star line set with link periods within 8        0.8
                1%, and link 6 silent for 400 cycles and then 150 timestamps
                behind for 20 cycles, so that its events are LATE. Then 200
                scan_clk cycles of random traffic with every clock root on
                scan_clk (section 1.2), whose events must all leave in that
                phase.
   resets       Power-on from random flop values with each reset alone at    13       0.7
                its minimum length. Each reset alone in mid-traffic with an
                access in the first cycle after it, every link twice at its
                minimum length with the edges at two phases of lnk_clk,
                window writes that start in either of the two cycles before
                a fab reset ends, each reset at its minimum length alone,
                and all together (section 2.8).
   reset_sweep  Power-on from random flop values with all resets together    51       2.3
                at their minimum length. Every reset asserted in each cycle
                of an AHB transfer across the 2:1 crossing and of an event's
                way through the FIFO of every link (section 2.9).
   models       The testbench cases T1 to T8 of the Protocol Models.         3        0.1
   ============ ============================================================ ======== ========

The twelve runs simulate about 212 us together. In the sign-off command's
bench check of run verif_top2 (commit 03c79d6), which runs them three at a
time on a shared machine, they took 10.7 s of wall time in all, against the
40 s allowed, and the wall times above are from that check, except that of
the directed run. Before the reset cases of sections 2.8 and 2.9 were added,
the same check took 7.5 s (run base_top, commit fb0e156). The wall time
depends on the load of the machine, and one run of the check under heavier
load took 14.6 s (verif_top1). With the cases of section 2.10 and the block
BISnps of the random traffic, a bench check on four threads of a more heavily
loaded machine took 22.4 s in all and 1.8 s for the directed run, where the
bench before them took 19.4 s on the same machine. Cases D and E of section
2.10 add 1 us to the directed run, and the top's bench check then took 22.0 s
in all and 2.2 s for the directed run, on four threads.

2.2 Minimum reset lengths
-------------------------

The runs use the minimum lengths of the Interface Specification, section 8:
11 ns for lnk_rst_nN and core_rst_n, 6 ns for fab_rst_n and 11 ns for all
resets together. They scale with +period_ns. Every reset of the resets and
reset_sweep runs has its minimum length, except the first reset of link 3
and the core reset with the ERROR reads (20 and 30 periods), and the fab
resets before the held writes (20 periods).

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

2.8 Reset Cases
---------------

A reset ends at the second rising edge of its own clock after its pin rises,
and the logic behind it takes its first transfer at the next edge (Interface
Specification, section 8). In the bench the pins change between clock edges,
so these edges are exact. A record captured at the first or second lnk_clk
edge after lnk_rst_nN rises must leave no trace in the tracker, the BI table
or the counters, and a record captured at the third edge must be taken. Its
event may still be discarded while the FIFO write end finishes its handshake,
so the bench treats the link's events as optional until lnk_live is seen high
and 16 cycles have passed, while its model of the tables stays exact.

A core reset leaves the link domains running. Their tables keep every request
and snoop made during the reset, and their counters keep counting. Everything
in flight towards the east pins is cleared, so the bench forbids each such
event to leave (section 1.5).

The resets and reset_sweep runs start with every reset high and take random
flop values from the simulator (+verilator+rand+reset+2 among their
plusargs). The resets run then applies each reset alone at its minimum
length: link 0 to link 7 one after another, then core_rst_n, then fab_rst_n.
The reset_sweep run applies all of them together for 11 ns. Both runs then
require every counter, LOG_COUNT, log entry 0, WINDOW_LO and WINDOW_HI to
read zero, and every tracker and BI table to be empty: TRACKER_ENTRIES
requests and BI_ENTRIES snoops on each link must leave LINKn_UNTRACK and
LINKn_BIFULL at zero.

The table below gives, for each reset and each case of the requirements, the
run and what it checks. In every case but the one with the other resets, each
link N from 0 to 7 is reset on its own.

.. table:: Reset cases

   ============ ============================ ============ ==========================================================
   reset        case                         run          checks
   ============ ============================ ============ ==========================================================
   lnk_rst_nN   alone in mid-traffic         resets       link N's own random traffic runs through the reset, and
                                                          every event of the other links is checked. A request, a
                                                          snoop and an unmatched Cmp-S from before the reset, and a
                                                          request during it, leave no trace. LINKN_UNMATCH read
                                                          during the reset gets ERROR, and all seven counters of
                                                          link N restart from zero. Link 3 is also reset for 20 ns
                                                          with the probes of the earlier bench.
   lnk_rst_nN   access in the first cycle    resets       a SnpData request and a BISnp captured at the edge that
                after it                                  ends the reset are not taken, so their completions are
                                                          unmatched, and the pair captured at the next edge is
                                                          held, so GRANT_S and BIRSP_I must leave. Both reset edges
                                                          fall at 0.15 and, in a second reset, at 0.65 of a lnk_clk
                                                          period after a rising edge.
   lnk_rst_nN   minimum length alone         resets       both resets above are 11 ns long. The busy run also
                                                          resets every link for 11 ns while it runs ahead.
   lnk_rst_nN   minimum length with the      resets,      all ten resets together for 11 ns from a running state
                others                       reset_sweep  (resets) and at power-on (reset_sweep)
   lnk_rst_nN   from a random start state    resets       link N reset alone for 11 ns right after power-on from
                                                          random flop values, then the clean state above
   lnk_rst_nN   each cycle of a FIFO         reset_sweep  the reset falls after each lnk_clk edge from two before
                transfer                                  the capture of an EVICT until the event has left twice
                                                          in a row (section 2.9)
   lnk_rst_nN   each cycle of an AHB         reset_sweep  the reset falls in each of 14 core_clk cycles of a
                transfer                                  LINKN_ORDER read, which crosses fab_clk, core_clk and the
                                                          partition. The read gets ERROR or the count
   core_rst_n   alone in mid-traffic         resets,      LOG_COUNT, STATUS, LOG_LO(1) and LINK2_UNMATCH get ERROR
                                             drops        during the reset and WINDOW_LO does not. A request and a
                                                          snoop made on link 2 during it are held, so their
                                                          GRANT_S and BIRSP_S must leave. No cleared event leaves.
                                                          In drops the FIFO of link 0 is full at the reset
                                                          (section 2.7).
   core_rst_n   access in the first cycle    resets       STATUS read in the first fab_clk cycle after an 11 ns
                after it                                  reset must be OKAY with bit 0 set, and LOG_COUNT OKAY
                                                          and zero. A LOG_COUNT read whose address is sampled at
                                                          the edge that ends the reset may get ERROR.
   core_rst_n   minimum length alone         resets,      11 ns in mid-traffic and in the first-cycle cases above,
                                             reset_sweep  and in every trial of the sweeps
   core_rst_n   minimum length with the      resets,      as for lnk_rst_nN
                others                       reset_sweep
   core_rst_n   from a random start state    resets       reset alone for 11 ns after the link resets of the
                                                          power-on, from random core_clk state, then the clean
                                                          state above
   core_rst_n   each cycle of a FIFO         reset_sweep  the reset falls in each core_clk cycle from the capture
                transfer                                  of an EVICT, on each link in turn, until the event has
                                                          left twice in a row (section 2.9)
   core_rst_n   each cycle of an AHB         reset_sweep  the reset falls in each core_clk cycle of a LOG_COUNT
                transfer                                  read, a LINK4_UNMATCH read, a LINK4_ORDER read and a
                                                          WINDOW_LO write, 8, 10, 14 and 8 cycles. A read gets
                                                          ERROR, its old value or zero. The write gets OKAY and
                                                          the core judges later events by the written window.
   fab_rst_n    alone in mid-traffic         resets       WINDOW_LO and WINDOW_HI return to zero and the events
                                                          that follow are judged in window zero
   fab_rst_n    access in the first cycle    resets       WINDOW_LO written in the first fab_clk cycle after the
                after it                                  reset, with no wait state, and read back. Writes whose
                                                          address is sampled at either of the two edges before
                                                          the end are held and then completed.
   fab_rst_n    minimum length alone         resets,      6 ns in mid-traffic, and in every trial of the sweeps
                                             reset_sweep
   fab_rst_n    minimum length with the      resets,      as for lnk_rst_nN, at 11 ns
                others                       reset_sweep
   fab_rst_n    from a random start state    resets       reset alone for 6 ns after the core reset of the
                                                          power-on, from random fab_clk state, then the clean
                                                          state above
   fab_rst_n    each cycle of a FIFO         reset_sweep  the reset falls in each of 16 core_clk cycles from the
                transfer                                  capture of an EVICT, on each link in turn. The fab
                                                          reset touches no event path, so the event must leave
                                                          every time.
   fab_rst_n    each cycle of an AHB         reset_sweep  the reset falls in each core_clk cycle of a LOG_COUNT
                transfer                                  read and a LINK3_ORDER read, 8 and 14 cycles. A read that
                                                          ended before the fall gives its value, and WINDOW_LO
                                                          reads zero afterwards.
   ============ ============================ ============ ==========================================================

2.9 Sweeps Across the FIFO
--------------------------

In the FIFO sweeps of reset_sweep an EVICT on a line of its own is placed on
one lnk_clk cycle, and the reset falls a chosen number of cycles later. A
trial records whether the event left with a verdict. Each trial must start
at the same phase of every clock and with the merge in the same state, so the
links run at the core_clk period in this run, every other link carries Idle
records only and runs 100 ticks ahead of the swept link, and the merge then
releases the swept event as soon as it reaches the leaf. Over the trials of a
sweep the result may then change only once, from lost to left.

For a link reset the offset counts lnk_clk edges from the capture of the
record to the last edge before the reset falls. The synchronized reset acts
at the third edge after the fall, and the record is written into the FIFO at
the fourth edge after its capture, so up to offset 1 the record is still in
the partition pipeline and its event must be lost. Every link must give the
same result at every offset, since every partition copy stands at the same
place in the merge tree. For the core reset the offset counts core_clk cycles
from the capture, and the check of section 1.5 forbids the event to leave
once the reset has acted.

The sweeps of run verif_top2 gave the results below.

.. table:: Results of the FIFO sweeps (verif_top2)

   ================ =========================== ==================================
   reset            event lost at offsets       event left at offsets
   ================ =========================== ==================================
   lnk_rst_nN       -2 to 4, on every link      5 and 6, on every link
   core_rst_n       0 to 13                     14 and 15
   fab_rst_n        none                        0 to 15
   ================ =========================== ==================================

2.10 Back-Invalidate Cases
--------------------------

The directed run checks BIRSP_E, BIRSP_S from a sharer that is not the owner,
block BISnps, a BI table full of block entries and BIRsps of one BITag in
consecutive cycles in window 0, with Idle records on every other link. Host h
is link h. Each case drains and is then checked on its own, against the
verdicts given below, which are written into the bench rather than taken from
its model: kind, link, index, class, other and flags of every verdict, the
order of the lines of each event and LOG_COUNT. All log entries that the
cases make are read back at the end, after a log clear before the first
case.

Cases A and B place one record every 60 ticks, as given below. Each runs
once with the line BIRsp and once with the block BIRsp of the same kind, and
WINDOW_LO is rewritten with its own value between the two rounds, so that
the sweep clears the directory.

.. table:: Cases A (line 0x0AEB) and B (line 0x1ABF)

   ===== ===== ====================================== ======== ==========================
   case  link  record                                 event    verdict
   ===== ===== ====================================== ======== ==========================
   A     4     M2S Req MemRd SnpInv, Tag T1           REQ_E    none
   A     4     S2M NDR Cmp-E, Tag T1                  GRANT_E  none
   A     4     S2M BISnpCur, BITag B1                 BISNP    none
   A     4     M2S BIRspE or BIRspEBlk, BITag B1      BIRSP_E  none
   A     1     M2S Req MemRd SnpData, Tag T2          none
   A     1     S2M NDR Cmp-S, Tag T2                  GRANT_S  S_OWNED, other 4, logged
   B     0     M2S Req MemRd SnpData, Tag T3          none
   B     0     S2M NDR Cmp-S, Tag T3                  GRANT_S  none
   B     0     S2M BISnpInv, BITag B2                 BISNP    none
   B     4     M2S Req MemRd SnpInv, Tag T4           REQ_E    none
   B     4     S2M NDR Cmp-E, Tag T4                  GRANT_E  E_SHARED, other 0, logged
   B     0     M2S BIRspS or BIRspSBlk, BITag B2      BIRSP_S  none
   B     1     M2S Req MemRd SnpData, Tag T5          none
   B     1     S2M NDR Cmp-S, Tag T5                  GRANT_S  S_OWNED, other 4, logged
   ===== ===== ====================================== ======== ==========================

In case C host 3 first takes every line of seven groups of four from 0x1D60
with SnpData and Cmp-S. Each group then gets a BISnpInvBlk from link 3 and
the answers given below. Every BISnp must give one BISNP verdict per snooped
line, and every BIRsp one verdict per line that it covers, in ascending line
order and without a flag. The answers of groups 3 and 4 interleave in time.

.. table:: Case C, block BISnps of link 3

   ====== ================ ============== ========================================= ==================
   group  lines            line field     answers in order (LowAddr)                lines still shared
   ====== ================ ============== ========================================= ==================
   0      0x1D60 to 0x1D63 0x1D61 (01)    BIRspIBlk                                 0x1D62, 0x1D63
   1      0x1D64 to 0x1D67 0x1D66 (10)    BIRspIBlk                                 0x1D64, 0x1D65
   2      0x1D68 to 0x1D6B 0x1D6B (11)    BIRspIBlk                                 none
   3      0x1D6C to 0x1D6F 0x1D6F (11)    BIRspI (2), (0), (2), (3), (1), (1)       none
   4      0x1D70 to 0x1D73 0x1D72 (10)    BIRspI (0), (3), (2)                      0x1D70, 0x1D71
   5      0x1D74 to 0x1D77 0x1D77 (11)    BIRspE (1), BIRspIBlk                     0x1D75
   6      0x1D78 to 0x1D7B 0x1D78 (00)    BIRspI (2)                                0x1D79 to 0x1D7B
   ====== ================ ============== ========================================= ==================

In group 3 the second LowAddr 2 names a line already answered and the second
LowAddr 1 comes after the entry was freed, and in group 4 LowAddr 0 names a
line outside the block. These three make no event, and LINK3_BIUNM must rise
by 3. The BIRspIBlk of group 5 covers lines 0x1D74, 0x1D76 and 0x1D77. Group
6 snoops 0x1D78 alone, as a line BISnp, and its BIRspI covers that line
whatever its LowAddr (section 7). Host 7 then takes every line with SnpInv
and Cmp-E. Its GRANT_E must be E_SHARED with other 3 on the lines that host
3 still shares and must have no violation on the others.

Case D fills the BI table of link 6 with block entries. Host 6 first takes
the lines given below with SnpData and Cmp-S. Link 6 then sends sixteen block
BISnps four ticks apart, BITag 0xC60 + n for entry n, since the table starts
empty and allocates the lowest free entry. A seventeenth, a BISnpInv with
BITag 0xC70 on line 0x0E39, finds the table full. Every BISNP verdict on a
line that host 6 does not share must carry NOT_SHARER. No answer is sent
before the last BISnp.

.. table:: Case D, BI table of link 6

   ====== =========== ================ ======================================
   entry  line field  lines of host 6  answers in order (LowAddr, B block)
   ====== =========== ================ ======================================
   0      0x0E03 (11) all              3, 1, 2, 0
   1      0x0E05 (01) 0x0E04, 0x0E05   1, 0
   2      0x0E0B (11) 0x0E09, 0x0E0B   2, B
   3      0x0E0E (10) 0x0E0E           3, 3, 2
   4      0x0E13 (11) none             1, 3, 0, 2
   5      0x0E17 (11) all              2, 1, B
   6      0x0E19 (01) 0x0E18           0, 2, 1
   7      0x0E1F (11) all              3, 0, 0, 2, 1
   8      0x0E22 (10) 0x0E23           3, B
   9      0x0E27 (11) 0x0E25, 0x0E26   2, 2, 0, 3, 3, 1
   10     0x0E2B (11) all              0, 3, 1, B
   11     0x0E2D (01) none             1, 1, 0
   12     0x0E33 (11) 0x0E30, 0x0E32   3, 2, 1, 0
   13     0x0E0E (10) as entry 3       3, 2, 2
   14     0x0E27 (11) as entry 9       1, 3, 0, 2
   15     0x0E37 (11) all              2, 0, B
   ====== =========== ================ ======================================

The answers go round the table in the entry order 9, 4, 14, 0, 12, 7, 3, 15,
1, 10, 6, 13, 2, 11, 5, 8, one per entry and round, four ticks apart, and
take BIRspI, BIRspS and BIRspE in turn, or their block forms. A B answer
covers the lines that the entry still has pending. A LowAddr that names a
line already answered (entries 3, 7, 9, 11 and 13) or a line outside the
block (entry 6) makes no event. Entries 13 and 14 snoop the groups of
entries 3 and 9 again, so on each of those six lines the later of the two
answers must carry NO_SNOOP. The bench derives every verdict from the table
and also requires the totals worked out by hand: 19 BISNP verdicts with
NOT_SHARER, 52 BIRsp verdicts, 6 of them with NO_SNOOP, and 7 answers without
an event. Every BITag from 0xC60 to 0xC70 then gets one more BIRsp, which
must find no entry, so LINK6_BIUNM must rise by 24 and LINK6_BIFULL by 1.

Case E places BIRsps of one BITag on link 2 in consecutive lnk_clk cycles,
at exact drive cycles, so that each meets its entry as the record before it
left it. Host 2 first shares every line, so no verdict has a flag. The
BISnps go four ticks apart and the answers are given below, with the drive
cycle counted from the first answer. The last BIRspI of BITag 0xC20 follows
about ten cycles after the others.

.. table:: Case E, BIRsps of link 2 in consecutive cycles

   ====== ======================= ===== ================ ==========================
   BITag  BISnp                   cycle answer           verdicts
   ====== ======================= ===== ================ ==========================
   0xC20  BISnpInvBlk 0x0F01 (01) 0     BIRspI (0)       BIRSP_I on 0x0F00
   0xC20                          1     BIRspI (0)       none, BI unmatched
   0xC20                          later BIRspI (1)       BIRSP_I on 0x0F01
   0xC21  BISnpCurBlk 0x0F05 (01) 4     BIRspI (0)       BIRSP_I on 0x0F04
   0xC21                          5     BIRspI (1)       BIRSP_I on 0x0F05
   0xC21                          6     BIRspIBlk        none, BI unmatched
   0xC22  BISnpData 0x0F08        9     BIRspS           BIRSP_S on 0x0F08
   0xC22                          10    BIRspI           none, BI unmatched
   0xC23  BISnpInvBlk 0x0F0F (11) 13    BIRspI (3)       BIRSP_I on 0x0F0F
   0xC23                          14    BIRspSBlk        BIRSP_S on 0x0F0C to 0x0F0E
   0xC23                          15    BIRspE (0)       none, BI unmatched
   ====== ======================= ===== ================ ==========================

LINK2_BIUNM must rise by 4.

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
   BIRSP_E from the owner, from       directed, case A of section 2.10
   BIRspE and BIRspEBlk
   BIRSP_S from a sharer that is not  directed, case B of section 2.10
   the owner
   block BISnps of codes 01, 10 and   directed, case C of section 2.10, and the random traffic of
   11, block and line-by-line         normal, busy, wrap, async, resets and reset_sweep, whose
   BIRsps, LowAddr without a pending  scoreboard checks every line
   line
   every BI entry a block entry       directed, case D of section 2.10, with NOT_SHARER and NO_SNOOP
   answered line by line, BI table    from the grants that the case makes first
   full
   BIRsps of one BITag in             directed, case E of section 2.10
   consecutive cycles
   a link absent, rejoining, and      busy, with the cases of section 2.4 for every link, leaf and
   live without having shown          middle node
   anything
   every clock root on scan_clk       async, last part
   FIFO full and drops                drops, also with a core reset while the FIFO of link 0 is full
   register access and ERROR          directed, with unmapped addresses, sizes 0, 1 and 3, writes to
   responses                          read-only registers, an alias above bit 11, the reserved bits
                                      of WINDOW_HI, CONTROL read as zero, an unselected write and
                                      IDLE and BUSY transfers
   reset of each domain alone in      resets, for every reset as section 2.8 gives it
   mid-traffic, with an access in
   the first cycle after
   minimum lengths alone, together    resets and reset_sweep, both from random flop values at
   and from a random state            power-on (section 2.8)
   reset in each cycle of a transfer  reset_sweep, every reset across the FIFO of every link and
   between clocks                     across AHB transfers into core_clk (sections 2.8 and 2.9)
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
and updates, window, LATE, the log and the register map.
model/test_dirchk_ref.py holds 135 pytest cases taken from the tables of the
Interface Specification and the Design Specification, cases for DR-1, DR-2,
DR-3, DR-4, DR-5, DR-7 and the forward case, and cases for BIRSP_E, the
owner-only clear and block BISnps. They run with python3 -m pytest model.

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
   entry of a block BISnp with code 00   a line entry, as the record is taken as a line BISnp, so a
                                         line BIRsp frees it whatever its LowAddr. It could also be
                                         read as a block entry with line 00 pending, in which a
                                         LowAddr other than 00 would find no pending line.
   undecoded opcode with SnpData or      no event and no tracker action
   SnpInv
   tracker full while a completion frees allocation is decided first, so the request is untracked
   an entry in the same cycle            (the bench never makes this case)
   two records of one cycle on the two   allowed with different timestamps, as long as neither is
   streams                               older than a record of an earlier cycle
   a link's time base jumping forward    allowed, since no record is then older than an earlier one
   event of a record taken after a       may be discarded until lnk_live has been seen high for 16
   link reset ends                       cycles, because the FIFO write end may still be in reset. The
                                         table update of the record is always taken.
   first record after a core reset       may be taken or discarded, and if its event leaves, it is
                                         checked
   event in the FIFO at a link reset     lost while the partition holds it, kept once the merge has
                                         taken it
   counter read cut by a reset           OKAY with the old value or zero, or ERROR
   ===================================== =============================================================

8 Results Against the RTL
=========================

The twelve runs were made against the RTL of the commit whose AHB slave
holds the phase of a transfer cut by a reset, with TRACKER_ENTRIES at 32, and
again with the cases of sections 2.4 and 2.7 and the tracker run's refill and
complemented window added. With the reset cases of sections 2.8 and 2.9
(commit b28d755) all of them pass with Verilator's own default seed, with
seeds 1 to 6, and with seeds 1 to 6 and random start values in every run, and
the sign-off command's bench check passes at both levels (runs verif_top2 and
verif_port2). On the present RTL, which makes BIRSP_E and block BISnps,
all twelve runs pass with seeds 1 to 6 and the bench checks pass at both
levels, and the rows of the normal, busy and directed runs are from that RTL.
The figures below are from seed 1, which the sign-off command uses.

.. table:: Results against the RTL

   ============ ========= ====================================================================
   run          result    note
   ============ ========= ====================================================================
   normal       pass      every kind on every link, both classes, every flag but LATE; 17,
                          9, 17 and 22 block BISnps with codes 00 to 11, and 31 line BIRsps
                          to block entries, 5 of them without a pending line
   workload     pass      FIGURE verdicts_per_kcycle 1000
   busy         pass      link 3 latency under 24.0 ns; absent-link latency 50.3 ns at most,
                          against 140 ns
   directed     pass      every wait state as the register map gives it; spacings 2 to 7
                          seen; 3 of 14 window writes between the two events; the drain
                          cases' EVICT checked 8 times in the old window and 4 times in the
                          new; every verdict of section 2.10 as required
   tracker      pass      every table counter moved on every link; no drop with seed 1 or
                          with Verilator's default seed
   drops        pass      LINK0_DROPPED 26 before and after the core reset with a full FIFO;
                          LINKn_REUSE, LINKn_UNMATCH and LINKn_ORDER past 32,900 on every link
   log          pass      first 256 of 300 violations logged
   wrap         pass      497 points of the walk, no LATE flag
   async        pass      every event of the scan_clk phase left in it
   resets       pass      both held window writes completed. On every link the request and
                          snoop captured at the edge that ends the reset were dropped, and
                          those of the next edge held.
   reset_sweep  pass      FIFO sweeps as in section 2.9
   models       pass
   ============ ========= ====================================================================

The cases of section 2.10 give the results below on the present RTL and on
the RTL of commit 18632c2, which takes BIRspE as BIRSP_S, clears the
exclusive flag on every BIRSP_S and takes every BISnp as a line BISnp of the
line in its record. Each failing case fails through its own checks, whatever
the cases before it did.

.. table:: Results of the back-invalidate cases

   ====================== ============= ==================================================
   case                   present RTL   RTL of commit 18632c2
   ====================== ============= ==================================================
   A with BIRspE          pass          fail: BIRSP_S (kind 5) in place of BIRSP_E, and
                                        the GRANT_S of host 1 without violation or log
                                        entry
   A with BIRspEBlk       pass          fail, as with BIRspE
   B with BIRspS          pass          fail: the GRANT_S of host 1 without violation or
                                        log entry
   B with BIRspSBlk       pass          fail, as with BIRspS
   C, groups 0 to 2       pass          fail: BISNP and BIRSP_I only on the line that the
                                        line field names, and E_SHARED with other 3 on
                                        the group's other snooped lines
   C, groups 3 and 4      pass          fail: the first BIRspI covered the line that the
                                        BISnp's line field names and freed the entry
   C, group 5             pass          fail, as groups 3 and 4
   C, group 6             pass          pass, as a block BISnp with code 00 snoops the
                                        line that its line field names
   ====================== ============= ==================================================

Cases D and E pass on the present RTL and were not run on the RTL of commit
18632c2.

The coverage check of the sign-off command passes at both levels, with the
figures below (runs verif_top2 and verif_port2, commit 03c79d6). The
partition's configuration runs all twelve runs and counts dirchk_port as it
stands in the top, its eight copies as one.

.. table:: Coverage check

   ============ ============ ============ ==========================================
   level        lines        branches     runs
   ============ ============ ============ ==========================================
   dirchk_top   99.6%        99.0%        all twelve
   dirchk_port  99.4%        99.1%        all twelve
   limit        90%          90%
   ============ ============ ============ ==========================================

At the top the three branches left are a counter select above 8, which the
AHB slave never produces, a held AHB transfer that meets a third reset edge,
and a violation in the same cycle as a log clear. In the partition the one
branch left is the counter select above 8.

The mutant check catches the counts below at each level. The draw depends
only on the RTL's text, and the second draw was taken with --seed 2. The
partition's check runs the twelve runs with dirchk_port mutated where it
stands in the top. The figures are from commit 03c79d6, in the runs named.

.. table:: Mutant check

   ============ ======== ============ ============ ================= ====================
   level        draw     all modules  control      run               before (fb0e156)
   ============ ======== ============ ============ ================= ====================
   dirchk_top   default  26 of 30     20 of 20     verif_top2        26 of 30, 20 of 20
   dirchk_top   seed 2   29 of 30     19 of 20     verif_top2_seed2  28 of 30, 19 of 20
   dirchk_port  default  28 of 30     19 of 20     verif_port2       28 of 30, 19 of 20
   dirchk_port  seed 2   29 of 30     20 of 20     verif_port2_seed2 29 of 30, 20 of 20
   limit                 26 of 30     14 of 20
   ============ ======== ============ ============ ================= ====================

The mutant check took 748 s at the top and 334 s in the partition with three
cores (verif_top2, verif_port2), against 730 s at the top before the reset
cases were added (base_top).

In the partition's second draw one of 21 control mutants (the NDR class
compare of the grant decode stuck at 1) was proved to change no output and
was replaced.

The top's second draw had lost link 1's clock root mux with its functional
input inverted, so that the link domain samples on the falling edge. The
resets run now catches it: with the reset edges at 0.65 of a lnk_clk period,
the falling edge that follows the pin is the one that releases the
synchronizer, the request and the snoop captured at the third rising edge
are lost, and their GRANT_S and BIRSP_I never leave.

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
   default  BI table entry 9 match lost from the         directed, case D of section 2.10: entry
            pending-line update of a line BIRsp, so a    9's second LowAddr 2 and 3 made BIRSP_S
            line already answered matches again          verdicts, its extra BIRspIBlk covered
                                                         all four lines, and LINK6_BIUNM read 21
                                                         against 24
   ======== ============================================ ==========================================

The RTL that makes BIRSP_E and block BISnps (commit a954c53) moved the
default draw, which then caught 27 of 30 and 19 of 20 in the partition, with
the entry 9 mutant above as the new survivor. With case D the check catches
28 of 30 and 19 of 20 in 293 s on four threads, run from a copy of the
working tree. Its survivors are the first three partition rows of the
default draw in the table below.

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
   dirchk_port  default  L1's M2S valid stuck at 1 in the    a clock gate's enable only: with L1 not valid
                         enable of the M2S L2 record gate    the L2 line, tag and BIRsp-I fields load from
                         (release 1.1)                       L1's held fields, and every reader of them (the
                                                             tracker's allocation and the L3 events) is
                                                             qualified by an L2 flag that is cleared when L1
                                                             is not valid, so only the power changes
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

The two partition survivors that rest on the minimum reset length still
survive the reset cases of sections 2.8 and 2.9, which apply every link reset
at exactly 11 ns, with its edges at two phases of lnk_clk, from random start
values, and at every lnk_clk cycle of an event's way through the FIFO. Both
differences need a synchronized reset shorter than the handshake, and no
legal pulse gives one.

The checks added for the reset cases were seen to fail on the copies of the
RTL below, each built and run outside the repository. The earlier bench
passed all twelve runs on the first copy.

.. table:: Copies of the RTL that the reset checks fail

   ==================================================== ==================================================
   change in the copy                                   failure
   ==================================================== ==================================================
   merge node queues not cleared by the core reset      drops, events cleared by the core reset left 280 ns
                                                        later. resets and reset_sweep, verdicts from the
                                                        random start after the power-on resets
   a third flop in every reset synchronizer             resets, the request captured at the third edge
                                                        after a link reset was lost (LINK0_UNMATCH 4, not 3)
   link counters not reset                              resets and reset_sweep, counters not zero after the
                                                        power-on resets
   tracker valid bits not reset                         resets and reset_sweep, LINK0_UNTRACK 13 and
                                                        LINK0_BIFULL 5 after filling the tables
   FIFO pointers not cleared by the link reset          resets and reset_sweep at power-on. With the FIFO
                                                        sweeps run alone, the event left at offset 1 on
                                                        every link
   AHB slave taking the core reset two fab_clk cycles   resets, STATUS and LOG_COUNT got ERROR in the first
   late                                                 cycle after a core reset
   ==================================================== ==================================================

Three weaknesses of the earlier bench came to light. Its core reset made
every event in flight optional, so a merge that kept its queues across the
reset passed. Its first record after a link reset was driven in the cycle in
which the pin rose, so it was captured while the synchronizer still held the
reset, and its event was optional. Its LOG_COUNT read after the core reset
had its address phase at the edge that ends the reset, so an ERROR was
accepted, and no access was made in the first cycle after that edge.

9 Known Weaknesses
==================

The bench has the weaknesses below.

- Its rules are a second implementation of the same specification by one
  engineer, checked against the Python model only through the specification.
  A rule that both read the same wrong way passes.
- After a link reset the link's events stay optional until lnk_live is seen
  high over AHB and 16 cycles have passed, so an event lost in that stretch
  goes unnoticed, although its table update is checked. Events of records
  that reach the pins in the last four cycles of a core reset are optional
  too.
- Which events a link reset may keep is checked only in the FIFO sweeps of
  section 2.9, at one phase of the clocks, with Idle records on the other
  links. Elsewhere the events in flight at a link reset are optional.
- The random start values are those of one seed per run in the bench check.
  A start state that the reset handshake cannot leave within the minimum
  length may lie in another seed. The sign-off command's gate-level runs add
  three more seeds and all ones.
- A counter read cut by a reset may return zero with OKAY, which the
  specification does not rule out, so a counter cleared before lnk_live
  falls is not seen.
- Drops are inferred from later verdicts and from the end of traffic. On the
  drop links a late verdict that arrives after its expiry (400 cycles) is
  reported as unexpected, not as late.
- Throughput is measured only in the workload pattern, with every event kind
  but BIRSP_E, line BISnps only and balanced banks. Bank conflicts at full
  rate are covered only by the forward and models bursts.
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
- A block entry never meets a BITag replacement or an allocation and a match
  in the same cycle. The tracker run makes these cases with line BISnps only.
  A full BI table of block entries is made only on link 6 (case D of section
  2.10), and BIRsps in consecutive cycles only on link 2 (case E).
- DR-6 and DR-8 are physical findings that the bench does not reach.

The latency check of section 6 has the weaknesses below.

- It runs one traffic pattern at the nominal core and fab periods, with no
  reset after the first and no scan_clk phase.
- It reads internal signals (the root's pop, the dispatch window and LATE
  decision, each bank's B2 valid and each partition's FIFO write), so a
  renamed signal stops the build, which fails the check.
- It matches an event to its record by timestamp, which holds only for its
  own traffic, where no two records of a stream share one.
