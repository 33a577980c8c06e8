..
   ===========================================================================
   table_update.rst -- table swap protocol and its Murphi models
   ===========================================================================

###############################
11. Table Update
###############################

11.1 Banks and tags
===================

Every table and correction register is held in two banks. The core reads
the active bank and the host writes the shadow bank, so a trained update is
built up while the old correction stays in use. A swap makes the shadow bank
active for all eight antennas at one sample.

The core attaches a bank tag to every sample at the elastic-buffer output.
The combiner and each predistorter term select their bank by the tag of the
sample they produce, so a sample reads one bank from its first weight to its
last table entry. The core keeps a 2-bit swap sequence count, and the active
bank is the count modulo 2. The bus side keeps its own copy of the count,
which equals the core's count whenever no swap is pending. SWAP bits 1 and
9:8 show this copy, so they are current once pending has cleared.

Table entries are written through port B of each table EBR in clk_bus. Port A
is read in clk_core. The shadow correction registers cross to the core
without a synchronizer, because no sample with the shadow tag is in flight
while they are written (Section 3.2 of the specification).

11.2 Normal sequence
====================

A swap runs through the steps below. The host sees SWAP bit 0 (pending) set
from step 2 until the end of step 7.

======  ========  ==========================================================================
Step    Side      Action
======  ========  ==========================================================================
1       host      Writes table entries and correction registers. The loader puts each write
                  into the shadow bank, that is the bank of count + 1.
2       host      Writes SWAP bit 0. From that bus cycle on, pending is set and every table,
                  correction or SWAP write is refused with FAULTS bit 9.
3       bus       Waits until the write pipelines of the loader and of the correction
                  registers are empty and the acknowledge is low, then raises the request
                  with the target count (count + 1). With no write in flight, the request
                  rises within 8 bus cycles of the arm.
4       core      Sees the request through its synchronizer and arms. At the next released
                  frame start, or at the next sample slot while the link is not locked, it
                  tags samples with the new bank and sets its count to the target.
5       core      Waits until the first sample with the new tag has passed the last table and
                  weight read on all eight antennas, then raises the acknowledge.
6       bus       Sees the acknowledge with the core's count equal to the target, takes that
                  count, lowers the request and starts the copy.
7       bus       Copies the new active bank into the shadow bank, then clears pending once
                  the acknowledge is low again.
======  ========  ==========================================================================

The copy reads entry e of the active bank of all 64 tables in one clk_bus
cycle and writes it to the shadow bank in the next, with tbl_copy set. The
256 entries take 512 clk_bus cycles (4.1 us), and the correction registers
are copied in the same pass. After the copy the shadow bank equals the active
bank, so an update that changes one PA leaves the other seven PAs' entries as
they were.

Writes accepted before the arm land in the bank that becomes active. The
first output sample of the new frame is the first to use the new tables and
weights on every antenna, apart from the lag transient of Section 10.5 of the
specification.

11.3 Handshake
==============

The request and acknowledge form a four-phase handshake between clk_bus and
clk_core. Each level crosses through a two-flop synchronizer. The signals are
listed below.

==============  ===========  ======  ================================================================
Signal          Direction    Width   Meaning
==============  ===========  ======  ================================================================
request         bus to core  1       level, raised at step 3, lowered when the acknowledge is taken
request kind    bus to core  1       swap, or synchronize (after a bus reset)
request count   bus to core  2       target count of a swap, stable while the request is high
acknowledge     core to bus  1       level, raised at step 5, lowered when the request falls
core count      core to bus  2       the core's count, changes only at the flip
==============  ===========  ======  ================================================================

The count fields are quasi-static. They change only while the request or the
acknowledge that qualifies them is low, and they have settled long before the
synchronized level is used, because the drain at step 5 lasts far longer
than the synchronizer.

The core decides what a rising request means from its kind and count alone.
The table below gives its answer in each state.

====================  ===========================  ==================================================
Core state            Request rises with           Answer
====================  ===========================  ==================================================
idle                  swap, count + 1              arm, flip at the next frame start
idle                  swap, core count             acknowledge at once, no flip
idle                  swap, other count            error
idle                  synchronize                  acknowledge at once with the core count  
draining              any                          acknowledge after the drain ends
armed, acknowledging  any                          error
====================  ===========================  ==================================================

A falling request in the armed state cancels the arm. In the draining state
it does not stop the drain, and the core returns to idle without an
acknowledge when the drain ends. In the acknowledging state it lowers the
acknowledge. A request falling while the core is idle is an error.

The bus takes an acknowledge only when the core count equals the request
count, or for a synchronize request. An acknowledge edge at any other time is
left over from a handshake that a reset cut short, and the bus only waits for
its level to return low. The message model never loses an edge, so every
level on either line, the low level forced by a reset included, must last at
least three cycles of the receiving clock.

The swap handshake has no time-out. While the core is held in reset or its
clock has stopped, the swap stays pending and writes stay refused, because
the bus cannot know whether the flip has happened.

11.4 Resets
===========

The active bank, the count of each side, both banks and the tables are
cleared by no soft reset. The handshake flops, the loader pipeline and the
copy state reset with the domain that owns them. A request or acknowledge
left over from before a reset is dropped, and the count check of Section 11.3
makes sure that the standing request of the other side is served exactly
once.

A core reset clears the valid strobe of every sample in flight, so no sample
with the old tag survives it. When the core leaves reset it keeps its own
count and reads the bus request as a new rising edge. If the flip happened
before the reset, the request count equals the core's count and the core
acknowledges without a second flip. If it did not, the core arms again and
the swap completes once.

A bus reset lowers the request and clears pending. When the bus leaves reset
it sets pending, raises a synchronize request, adopts the core's count from
the acknowledge and then copies the active bank into the shadow bank. Writes
accepted before the bus reset and not yet swapped in are lost, and the host
must write them again. An arm cancelled by a bus reset takes effect only if
the core flipped before it saw the request fall. The host tells the two
outcomes apart by the count in SWAP once pending has cleared.

The outcomes of each reset against the phase of a swap are given below.

==========================  ===========================================  ===========================================
Phase when the reset hits   Core reset                                   Bus reset
==========================  ===========================================  ===========================================
request not yet seen        swap runs after the core leaves reset        arm cancelled, no flip unless the core
                                                                         reached a frame start first
armed                       arm lost, core re-arms on leaving reset      as above
draining                    samples flushed, acknowledge on leaving      drain completes, bus synchronizes to the
                            reset, no second flip                        new count and copies
acknowledged                acknowledge drops, bus takes it if seen,     bus synchronizes to the new count and
                            otherwise the core acknowledges again        copies again
copying                     no effect on the copy                        copy restarts after the synchronization
==========================  ===========================================  ===========================================

11.5 Models
===========

The protocol was checked in two Murphi models, run with rumur. Both use the
smallest size at which the requests collide: two entries of one bit, two
banks and a 2-bit count. Idle fields are undefined, so states that differ
only in a dead field are one state. Frame starts come at any sample, which
includes the case of an unlocked link.

The message model (``model/murphi/table_messages.m``) has the host, the bus
side and the core side exchanging request and acknowledge edges over
channels of two messages each. The host writes, arms and reads status at any
time. Either side can enter and leave reset at any point until the resets
stop for good, after which the liveness property is checked. A message that
a state does not expect is an error. The datapath is a pipeline of two
samples that each read the whole table of their tag.

The pipeline model (``model/murphi/loader_pipeline.m``) has every register
of both sides and updates each side on its own clock edge. The edges of the
two clocks interleave in any order, so any frequency ratio is included. The
loader write pipeline has three stages (decode and refusal, fan-out to the
EBR rows, port B write). The copy takes a read cycle and a write cycle per
entry. Both synchronizers have two flops and the datapath pipeline has three
read positions. The host can issue a write or an arm on every bus cycle.

The properties below are checked in both models, apart from the double swap,
which needs resets.

=============  ==================================================================================
Property       Check
=============  ==================================================================================
ownership      A port B write never targets the bank of the current tag or of a sample still to
               read, and the shadow bank is not read while the bus is idle.
data           At the flip the new bank holds exactly the values written since the last swap over
               the copy of the previous active bank. Every sample reads the values armed for its
               tag.
order          Every flip is to the armed count, the bus takes no acknowledge with another count,
               the bus count never leads the core count and equals it whenever the bus is idle.
double swap    The tag never flips without a swap armed, so one arm gives one flip across resets.
message        No state receives a request or acknowledge edge that it does not expect, and no
               channel overflows.
deadlock       From every state, a state with the bus idle and pending clear can be reached, and
               no state is stuck.
=============  ==================================================================================

Note that the deadlock property asks only that completion stays reachable. A
run in which the host keeps issuing refused writes forever is not counted as
a failure.

The results of ``make model`` are listed below. The figures come from rumur
v2025.02.02 with three threads, the C compiled with ``-O2 -mcx16``.

===================  ================  ===========  ==============  ============
Model                State size        States       Rules fired     Run time
===================  ================  ===========  ==============  ============
table_messages       122 bits          7,234,304    47,835,260      107 to 114 s
loader_pipeline      107 bits          43,860       350,880         under 1 s
===================  ================  ===========  ==============  ============

No error was found in either model. The run time of the message model is
given for two runs on a machine with other jobs running.

The models leave out the following, which the testbench has to cover:

* the eight antennas, taken as one pipeline because they run in lockstep
* the real pipeline depth, the frame length and the elastic buffer
* the widths of the tables and correction registers, all abstracted to two
  one-bit entries
* the QSPI port and the register bus, whose transfers are atomic in the
  models
* the link reset and PLL loss, which act on the swap only through the core
  reset and the stopped sample stream
* resets in the pipeline model, which the message model covers
* a stalled pipeline, because both models move a sample on every slot

11.6 Decisions
==============

The points below had to be decided while the models were written. The
planted faults of Section 11.7 that break a point are named with it.

#. The core's count is the reference. The bus adopts it when it leaves
   reset, and the core never adopts the bus count (fault 4).
#. A request carries its target count, and the core judges a rising request
   by count, so a standing request after a core reset is served once
   (faults 4 and 13). Ignoring the standing request deadlocks the bus.
#. The bus takes only an acknowledge whose core count equals the request
   count (fault 11). A core reset during a synchronization otherwise leaves an
   acknowledge that the next swap takes as its own.
#. A request that falls before the flip cancels the arm in the core
   (fault 5). A request that rises during a drain waits for the drain to end
   (fault 6).
#. After a bus reset the shadow bank is copied again from the active bank
   (fault 7), and pending stays set, with arms and writes refused, until that
   copy ends (fault 12).
#. The swap handshake has no time-out (fault 8). A time-out that gives up
   the swap lets the core flip later without the bus knowing.
#. A core reset clears the valid strobe of every sample in flight (fault 9).
   If the RTL keeps any sample through the reset, the acknowledge after the
   reset must wait for a full drain instead.
#. Writes are refused from the bus cycle of the arm itself (pipeline
   fault 5), and the request waits until all three stages of the write
   pipeline are empty (fault 2).
#. The bus returns to idle, and raises the next request, only after the
   acknowledge has fallen (pipeline fault 6).
#. The flip does not wait for an empty pipeline, because the buffer releases
   a sample every eight cycles and the pipeline never empties (pipeline
   fault 7).
#. The drain is a fixed count of core cycles from the flip, the latency of
   the units up to the last table read. Both models move the pipeline on
   every slot, so a drain that counted released samples would hang while the
   link is down without either model showing it.

11.7 Planted faults
===================

Each model has a MUTANT constant that plants one fault, 0 in the checked
model. ``make model-mutants`` builds each fault of ``model/murphi/mutants.tsv``
and passes only if the run stops with the named property. The faults and the
counterexample that each gives are listed below. Every counterexample
becomes the testbench case named in Section 11.8.

.. list-table::
   :header-rows: 1
   :widths: 14 6 30 12 38

   * - Model
     - Fault
     - Planted change
     - Fails
     - Counterexample
   * - messages
     - 1
     - writes accepted while pending
     - ownership
     - A write after the flip lands in the bank that samples read.
   * - messages
     - 2
     - request raised with a write still in the loader
     - data
     - The core flips before the last write lands.
   * - messages
     - 3
     - acknowledge two samples early
     - ownership
     - The copy writes the old bank while old-tag samples read it.
   * - messages
     - 4
     - core adopts the bus count after its reset
     - double swap
     - Core reset after the flip and before the acknowledge turns the tag
       back.
   * - messages
     - 5
     - falling request does not cancel the arm
     - message
     - Bus reset while the core is armed, then the synchronize request
       meets an armed core.
   * - messages
     - 6
     - request rising during the drain answered at once
     - ownership
     - Bus reset during the drain, the bus copies into the bank still read.
   * - messages
     - 7
     - no copy after a bus reset
     - data
     - A write from before the bus reset reappears in a later swap.
   * - messages
     - 8
     - handshake time-out gives up the swap
     - double swap
     - The core flips after the bus has dropped the swap.
   * - messages
     - 9
     - samples survive a core reset
     - ownership
     - Core reset during the drain, the repeated acknowledge starts the
       copy while old-tag samples remain.
   * - messages
     - 10
     - no copy after a swap
     - data
     - The second swap brings back the entries of two swaps ago.
   * - messages
     - 11
     - bus takes an acknowledge of any count
     - order
     - Bus reset, core reset during the synchronization, the stale
       acknowledge completes the next swap before its flip.
   * - messages
     - 12
     - arm accepted while pending
     - message
     - Arm during the synchronization after a bus reset, a swap request
       rises while the synchronize request is still high.
   * - messages
     - 13
     - core ignores the standing request after its reset
     - deadlock
     - Core reset while armed, the bus waits for an acknowledge forever.
   * - pipeline
     - 1
     - writes accepted while pending
     - ownership
     - As messages fault 1, cycle by cycle.
   * - pipeline
     - 2
     - request raised with writes in the pipeline
     - data
     - A write in stage 2 or 3 lands after the flip.
   * - pipeline
     - 3
     - acknowledge two cycles early
     - ownership
     - The copy write overtakes the last old-tag read.
   * - pipeline
     - 4
     - no copy after a swap
     - data
     - As messages fault 10.
   * - pipeline
     - 5
     - pending set one bus cycle after the arm
     - data
     - A write in the cycle after the arm is missing from the new bank.
   * - pipeline
     - 6
     - no return to zero before the next request
     - order
     - Back-to-back swaps, the first acknowledge completes the second.
   * - pipeline
     - 7
     - flip waits for an empty pipeline
     - deadlock
     - The pipeline never empties, so the swap never flips.

All 20 faults were caught in the last run of ``make model-mutants``, which
takes about four minutes on one thread per model.

11.8 Testbench cases
====================

The RTL testbench must run the cases below. The last case checks an
assumption of both models (Section 11.6) rather than a counterexample. Each case checks the outputs
of all eight antennas against the bit-exact model, the SWAP and FAULTS
registers, and that no port B write of the loader targets a bank tag that a
port A read in flight carries. The old and new banks differ in every entry
unless the stimulus says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - Case
     - Faults
     - Stimulus
     - Expected outcome
   * - ``swap_write_refused``
     - m1, p1, p5
     - Table write as the first transfer after the arm, and one more during
       the copy.
     - FAULTS bit 9 set, neither write reaches either bank.
   * - ``swap_write_then_arm``
     - m2, p2
     - Table write immediately followed by the arm.
     - The first new-frame sample uses the written entry.
   * - ``writes_after_swap``
     - m3, p3
     - Swap with traffic, check every old-frame output sample.
     - Old-frame samples match the old tables, pending clears only after
       the copy.
   * - ``swap_core_reset_after_flip``
     - m4
     - Core reset after the flip, before the bus has seen the acknowledge.
     - Count and active bank advance by exactly one, new tables stay in use.
   * - ``swap_bus_reset_while_armed``
     - m5
     - Bus reset after the request reaches the core, before the frame start.
     - No flip, count unchanged, pending clears after the synchronization,
       a later arm swaps once.
   * - ``swap_bus_reset_during_drain``
     - m6
     - Bus reset after the flip while old-tag samples are in flight.
     - Old-frame samples match the old tables, SWAP shows the new count
       after the copy.
   * - ``swap_bus_reset_during_copy``
     - m7
     - Bus reset halfway through the copy, then one entry written and
       swapped.
     - The new bank differs from the previous active bank in that entry
       only.
   * - ``swap_core_held_in_reset``
     - m8
     - Arm while the core is held in reset for 1,000 bus cycles.
     - Pending stays set and FAULTS bit 8 stays clear, the swap completes
       once after the release.
   * - ``swap_core_reset_during_drain``
     - m9
     - Core reset after the flip while old-tag samples are in flight.
     - No copy write before the last old-tag read, new tables in use after
       the restart.
   * - ``partial_update``
     - m10, p4
     - Two swaps, each changing one term of one antenna.
     - After each swap every other entry keeps the previous active value.
   * - ``swap_stale_ack_after_core_reset``
     - m11
     - Bus reset, core reset during the synchronization, arm as soon as
       pending clears.
     - One flip with count + 1, the new tables from the first new-frame
       sample.
   * - ``swap_arm_after_bus_reset``
     - m12
     - Arm and table write in the first transfer after a bus reset ends.
     - Both refused with FAULTS bit 9, pending reads 1 until the copy ends.
   * - ``swap_core_reset_while_armed``
     - m13
     - Core reset after the request reaches the core, before the frame
       start.
     - The swap completes after the core leaves reset, exactly once.
   * - ``swap_back_to_back``
     - p6
     - Second arm in the first transfer after pending clears.
     - Two flips, count + 2, each new bank as written.
   * - ``swap_under_traffic``
     - p7
     - Arm with the link locked and no gaps in the sample stream.
     - Flip at the next frame start, pending clears within one frame plus
       the drain and the copy.
   * - ``swap_link_down``
     - none
     - Arm while the forwarded clock is stopped.
     - Pending clears within the drain and the copy, and the first samples
       after the relock use the new bank.

11.9 Running the models
=======================

``make model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it with a time-out of 300 s. It fails on any error,
time-out or missing pass line. ``make model-mutants`` runs the faults of
Section 11.7 and fails if any run ends otherwise than with its named
property. Both targets write into ``$(BUILD)/murphi`` and are not part of CI.
