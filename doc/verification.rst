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
   tb/dirchk_tb.sv            clocks, resets, the design as dut, front ends, verdict monitor,
                              AHB-Lite master, the runs
   ========================== ==================================================================

The package file must be compiled before dirchk_tb.sv.

1.2 Clocks and drive points
---------------------------

core_clk takes its period from +period_ns. fab_clk runs at twice that period
with its rising edges on core_clk rising edges, and each lnk_clkN at 0.9997
times it, so the links drift against core_clk by one cycle in about 3,300.
Edges are placed from absolute times, so 1 ps rounding does not accumulate.
scan_clk is not toggled, and test_mode, scan_en and scan_in are held at 0.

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

A link can be held silent (both valids low). A silent link 7 holds back every
release, so a run can fill the FIFOs with chosen events and then let them
leave the root as one burst in (timestamp, link) order. The directed and
models runs set exact root spacings in this way.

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
   AHB protocol                     an ERROR response takes two cycles, and a transfer waits at
                                    most 140 fab_clk cycles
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
   normal       Random traffic on all links over 20 shared lines and 2       4        0.9
                outside the window, with order breaks on link 6. Every link
                must make every event kind, both violation classes and every
                flag but LATE must show, and all counters and the first 64
                log entries are read back.
   workload     One event per core cycle in all, link k on timestamps k mod  5        0.3
                8 with lines of bank k mod 4, every event kind, 480 events
                per link. It prints FIGURE verdicts_per_kcycle over a steady
                window of about 3,000 cycles.
   busy         Link 0 at one event per cycle beside seven Idle links, 1,200 3        0.2
                events, none lost and every LINKn_DROPPED zero. The other
                links then jump 48 timestamps ahead, and link 3's events go
                under the latency check.
   directed     Register map and ERROR responses, the write-back and clean   6        0.4
                evict cases, the forward cases, the window cases, and a log
                clear and restart.
   tracker      No-completion flood and graded requests, Tag reuse, full     2        0.1
                tracker, full BI table, same-cycle allocation and match,
                completions ahead of their requests and order breaks.
   drops        Two events per cycle on links 2 and 5, with LINKn_DROPPED    2        0.1
                read during the drops, then a link 5 reset with counter
                reads.
   log          300 class 2 violations at one per cycle during 512 back-to-  7        0.5
                back log reads, then all 256 entries and LOG_COUNT.
   wrap         Random traffic from about 1,000 ns before the timestamp wrap 4        0.3
                to 1,500 ns after it, with no LATE flag.
   async        Random traffic with link periods within 1%, and link 6       4        0.8
                silent for 400 cycles and then 150 timestamps behind for 20
                cycles, so that its events are LATE.
   resets       Each reset alone in mid-traffic with an access in the first  6        0.4
                cycle after it, each at its minimum length alone, and all
                together.
   reset_sweep  Resets asserted in each cycle of an AHB read into core_clk,  5        0.3
                of a link counter read and of an event's FIFO write and
                read.
   models       The testbench cases T1 to T8 of the Protocol Models.         3        0.2
   ============ ============================================================ ======== ========

The twelve runs simulate about 51 us together and take about 4.5 s on one
thread, against the 40 s allowed.

2.2 Minimum reset lengths
-------------------------

The runs use the minimum lengths of the Design Specification, section 2.4:
4 ns for lnk_rst_nN and core_rst_n, 6 ns for fab_rst_n and 6 ns for all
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
   DR-3   The tracker run sends 48 MemSpecRd (No-Op), 48 MemRd SnpCur and 48 SnpData
          requests answered by plain Cmp, then 2 x TRACKER_ENTRIES graded requests that
          must all be tracked. It also covers Tag reuse on link 2 (the new line wins,
          LINK2_REUSE reads 4), a full tracker on link 3 and a full BI table on link 4.
   DR-4   The window cases of the directed run release GRANT_E to host 2 on a word of the
          old window, write WINDOW_LO around its release, and follow with EVICT and
          GRANT_S on the same word of the new window, which must see a cleared directory.
          Four of six trials put the write between the two events. T6 of the models run
          rewrites the window with its own value.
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
   timestamp wrap                     wrap
   every event kind, both classes     normal, with a coverage check per link
   and every partition copy
   FIFO full and drops                drops
   register access and ERROR          directed, with unmapped addresses, sizes 0, 1 and 3, writes to
   responses                          read-only registers, an alias above bit 11, the reserved bits
                                      of WINDOW_HI, an unselected write and an IDLE transfer
   reset of each domain alone in      resets. Records sent during the link 3 reset must leave no
   mid-traffic, with an access in     trace, and a request sent before it is gone after it. During
   the first cycle after              the core reset LOG_COUNT, STATUS, a log entry and a link counter
                                      must get ERROR, and LOG_COUNT is read in the first fab_clk
                                      cycle after it. WINDOW_LO is written in the first fab_clk cycle
                                      after the fab reset.
   minimum lengths alone, together    resets
   and from a random state
   reset in each cycle of a transfer  reset_sweep, with a core reset at eight half-cycle offsets of an
   between clocks                     AHB read into core_clk, a link 4 reset at six offsets of a read
                                      of its counter, a fab reset at four offsets of a read, a link 5
                                      reset at eleven cycles of an event's path and a core reset at
                                      sixteen
   end-to-end latency                 busy, second part
   ================================== ================================================================

5 Reference Model
=================

model/dirchk_ref.py is the Python model of the same rules: record fields,
record to event decode, tracker and BI table rules with their counters, the
merge order by (timestamp modulo 2^40, link), directory and pending-E checks
and updates, window, LATE, the log and the register map. model/test_dirchk_ref.py
holds 101 pytest cases taken from the tables of the Interface Specification and
the Design Specification, and cases for DR-1, DR-2, DR-3, DR-4, DR-5, DR-7 and
the forward case. They run with python3 -m pytest model.

6 Readings of the Specification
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
   first transfer after fab_rst_n rises  must complete correctly, with wait states if needed, because
                                         an AHB-Lite master may start in that cycle
   first record after a link or core     may be taken or discarded; if its event leaves, it is checked
   reset                                 
   counter read cut by a reset           OKAY with the old value or zero, or ERROR
   ===================================== =============================================================

7 Results Against the RTL
=========================

The twelve runs were made against the RTL of the working tree on top of the
commit that adds the Murphi models, with TRACKER_ENTRIES at 32. The results
are given below.

.. table:: Results against the RTL

   ============ ========= ====================================================================
   run          result    note
   ============ ========= ====================================================================
   normal       fail      LINKn_UNMATCH below the bench's count (7.1)
   workload     pass      FIGURE verdicts_per_kcycle 1000
   busy         pass      latency 16.7 ns at most, against 24.0 ns
   directed     pass      spacings 2 to 7 seen, 4 of 6 window writes between the two events
   tracker      fail      LINK0_UNMATCH reads 0, expected 4 (7.1)
   drops        pass      410 events dropped on link 2, 180 of them second slots
   log          pass      longest wait 127 fab_clk cycles
   wrap         fail      LINKn_UNMATCH (7.1)
   async        fail      LINKn_UNMATCH (7.1)
   resets       fail      first write after fab reset lost (7.2), LINKn_UNMATCH (7.1)
   reset_sweep  pass
   models       pass
   ============ ========= ====================================================================

7.1 Unmatched Cmp and Cmp-M not counted
---------------------------------------

In the tracker run, link 0 sends a plain Cmp (tags 0x0A01 to 0x0A04) one to
four cycles before the request of the same Tag. No entry holds the Tag, so
the Interface Specification, section 4.3, counts each as unmatched. The grants
that follow prove that the requests kept their entries. LINK0_UNMATCH
(0x108) reads 0 where 4 are due. The random runs fail the same way on their
stray Cmp and Cmp-M records. The RTL counts a missed match only for Cmp-S and
Cmp-E (counter_step of CNT_UNMATCHED in dirchk_port), so the RTL is wrong.

7.2 Write in the first fab_clk cycle after fab_rst_n
----------------------------------------------------

In the resets run, fab_rst_n rises 0.25 fab_clk periods after an edge, and a
write of 0x33330002 to WINDOW_LO starts its address phase in the same cycle.
The slave answers with HREADYOUT high and OKAY, but WINDOW_LO reads back 0.
The slave is still in its synchronized reset for two more edges and ignores
the transfer. The specification does not say when the slave first accepts a
transfer after fab_rst_n rises, and the requirement that no port accepts a
transfer while the logic behind it is in reset is broken by an OKAY to a write
that is not performed. Either the slave must hold HREADYOUT low until its
reset has ended, or the Interface Specification, section 8, must give the
number of fab_clk cycles in which a master must not start a transfer. The bench
keeps the check.

8 Known Weaknesses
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
- The latency check covers one link under one pattern, and the bound of
  section 2.3 is derived, not specified.
- Counter and LOG_COUNT reads during traffic are checked only for
  monotonicity (drops) or for a value among zero and the final one (log).
- DR-6 and DR-8 are physical findings that the bench does not reach.
- scan_clk, test_mode and scan_en are never exercised here. Scan shift is the
  scan script's.
