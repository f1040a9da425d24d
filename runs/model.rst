Protocol models
===============

The ordering protocol of the store is checked with two Murphi models in
``model/protocol/``. ``las_messages.m`` follows the messages between the
producer, the top, the partitions and the consumer. ``las_staging.m``
follows the partition's staging pipeline and the top's credit, completion
and retire logic one ``core_clk`` edge at a time. ``make model`` runs both
and ``make model-faults`` runs the broken variants below, each of which must
be reported with its own error. Both targets need the checker from the
Debian package ``rumur`` (2025.02.02). Its C output is compiled with
``gcc -O2 -mcx16`` and run on 8 threads, and a run that gives no verdict
within 300 s fails.

Message model
-------------

The model holds the owner table, free pages, completion bits and partition
reports, the credit counters, each partition's staging entries and banks,
one read in flight, a two-entry scoreboard, the launch output and one
consumer wave that reads. The producer writes the beats of every wave it
has opened, so beats of a wave retired in mid-wave reach the port and are
dropped there. Every step is one message: a register command, a beat at the
port, a bank write, the release of an entry that holds a last beat (its
completion report), the report at the top, a launch selection and
handshake, a read request and its bank read. A report or a write that its
receiver does not expect in its state is an error.

Software follows three rules in the model. A handle is freed only when none
of its waves is open and no consumer of it is pending. A wave is retired
only when no pending, offered or reading consumer needs it. A wave is opened
or a consumer enqueued only while a free page remains for every wave that
pending consumers need and that is not open. The second and third rules
come from the counterexamples M3 and M4 below.

Checked: an open wave owns exactly its page and an open page one wave
(ownership), no beat of a retired wave lands on its page after a reopen,
two writes of a word land in age order, a complete wave holds the youngest
write of each word and a read of a released wave returns it (data), a
consumer is launched only when every wave of its need mask is open and
written since its last open (order), the credit count, and no deadlock. With
one handle the run also checks that the staging buffers can always drain
and every pending consumer can always be launched.

Sizes: 2 partitions standing for the four, 2 pages, 1 handle (2 in the
second run), 2 waves per handle, 2 beats per wave, 2 words, a staging depth
of 2. The eight-cycle retire wait is modelled as what it must cover: no read
of the page and no completion report of it is in flight when the page is
freed.

Staging model
-------------

The model has one rule, the ``core_clk`` edge, whose choices are the inputs
of that cycle. The stages follow the plan: a beat is taken at edge 1 when
every partition has a credit, written into a staging entry at edge 2,
written to its banks from edge 3, and its credit is back in the top's
counter one edge after its entry is freed. A bank read has priority, each
bank takes its oldest pending word, and an entry holding a last beat is
freed only when every older entry is gone. The partition's completion
report is registered at the edge that frees that entry, so it reaches the
top at the same edge as the entry's credit. A retire unmaps the page at
once, holds ``wr_ready`` low, and frees the page when every credit is home
and at least 8 edges have passed.

Sizes: 2 partitions of 4 banks, 2 words per beat in each partition on
neighbouring banks, with partition 1 on the complementary banks as at full
size, 2 staging entries, 2 pages, 2 word addresses and 2 beats per wave. A
read holds two neighbouring banks in both partitions, half of the banks as
a pair does at full size, and reaches them 4 edges after it is taken, a
conflicting pair twice in a row.

The model runs in two configurations, because the two halves together do
not finish within the time limit:

* ``staging``: pages are opened, written, retired and reused. Every edge
  may hold any pair of banks, so the read pipeline, the conflict stall and
  the bubble are left out. They only withhold reads, so the run covers a
  superset of the read streams. Checked: no write to a free page, no stale
  write into a reopened page, age order, completion only after every
  earlier beat is in the banks, no report for a free page and none after
  its page is reopened, and no free of a page while a read taken before its
  retire has still to read the banks.
* ``staging_starvation``: one page takes beats without end, with any last
  flag, while reads pass the read pipeline with conflicting pairs and the
  bubble. Checked: the oldest staged entry of partition 0 reaches its banks
  within 26 edges of becoming the oldest. Partition 1 is the same up to a
  rotation of the banks by two. Data, reports and retires are left out.

Runs
----

Figures of one ``make model`` run on a shared machine (load average about
25 on 15 cores), so the times are only a guide.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 276,220
     - 1,152,983
     - 13 s
     - no error
   * - ``messages_two_handles`` (no progress check)
     - 7,037,083
     - 39,637,867
     - 151 s
     - no error
   * - ``staging``
     - 83,194
     - 566,890
     - 3 s
     - no error
   * - ``staging_starvation``
     - 3,925,712
     - 24,188,852
     - 90 s
     - no error

The wait bound of 26 edges is reached. A separate run of the starvation
configuration with cover properties hit a wait of 26 edges and none of 27
or more. An entry has at most ``STAGING_DEPTH - 1`` older entries, each of
which is the oldest for at most 26 edges, so at depth 2 every staged word is
in its bank within 52 edges. The model gives no figure for depth 7 with
eight banks; ``+test=starvation`` measures it. An earlier version of the
model in which entries also returned their credits in allocation order
reached 14 edges; that variant is not kept.

Counterexamples
---------------

M1. The read bubble was first counted only while the write port was not
ready for lack of credits. The starvation run found a partition-0 entry with
one word left on bank 0, reads on banks 0 and 1 every cycle, one credit
free and no beat offered. From the fifth edge of the trace on, only the wait
changes, while ``credits[0]`` stays at 1, ``wr_ready`` at true and
``stall_count[0]`` at 0::

    Rule "core_clk edge", write: 0, read: 1, pattern: 1, command: 0 fired.
    oldest_wait:21

The count never starts, because the port is ready. A wave whose last beat
waits like this never completes and its consumers are never launched. The
RTL's counter (``credit_wait`` in the write port) counts only while the port
is not ready and has the same fault. Decision: the top counts, for each
partition, the cycles in which that partition's credit counter is below
``STAGING_DEPTH`` and no credit comes back, and inserts one bubble at 8.
The old rule is kept as ``fault_bubble_on_credits_only``.

M2. The bubble was one cycle of ``rd_ready`` low. If the cycle before took a
conflicting pair, ``rd_ready`` is low anyway and the pair's second half
reads the banks in the slot that the bubble was to free. The starvation run
found a read stream that takes a conflicting pair at every eighth edge, in
the cycle before each bubble, so no bank is ever free. The count reaches its limit at the edge that
takes the pair, and the cycle after it is both the bubble and the pair's
not-ready cycle::

    Rule "core_clk edge", write: 0, read: 2, pattern: 1, command: 0 fired.
    rd_ready:false
    schedule[5]:true
    stall_count[0]:0
    oldest_wait:16

    Rule "core_clk edge", write: 0, read: 0, pattern: 1, command: 0 fired.
    rd_ready:true
    schedule[5]:false
    stall_count[0]:1
    oldest_wait:17

The RTL drops ``rd_ready`` with ``starve_bubble`` in the same way. Decision:
the bubble is a cycle in which no read reaches the banks, so after a
conflicting pair ``rd_ready`` stays low for one more cycle. The old rule is
kept as ``fault_bubble_merges_with_conflict``.

M3. A consumer wave is offered on ``rd_launch_*`` and held until
``rd_launch_ready``. With a retire allowed at any time, the message model
found the sequence open, write, complete, launch selection, retire of the
wave, launch handshake: the consumer is launched against an unmapped wave.
Decision: the interface states that a wave must not be retired while a
consumer wave that needs it is pending, offered or reading it. A consumer
enqueued after the retire waits for the next open, as in SR3.

M4. With two handles and no page rule, the message model found a deadlock.
Consumers of handle 0 and handle 1 each need waves 0 and 1 of their handle.
Wave 0 of each handle is opened on the two pages and written, so no page is
left for either wave 1, and neither wave 0 may be retired while its consumer
waits. Decision: the interface states that software keeps a free page for
every wave that a pending consumer needs and that is not open. The run
``messages_two_handles`` checks that the rule leaves no deadlock.

M1 and M2 were fixed in the RTL and the specification at commit
``6c8388d`` (the count per partition over cycles with staged beats and no
credit back, and a bubble moved out of the cycle after a conflicting pair);
the interface manual's sections *Read port* and *Launch port* state the
rule and the two software rules of M3 and M4.

Fault runs
----------

``make model-faults`` passes when every run below is reported with its
error. All were seen to fail as listed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - broken rule
     - reported
   * - ``fault_keep_complete``
     - retire leaves the completion bit set (SR3)
     - consumer launched before its producer wave completed
   * - ``fault_retire_without_drain``
     - the page is freed at once
     - beat of a retired wave written into a reopened page
   * - ``fault_retire_ignores_reads``
     - the page is freed with a read in flight
     - read returned other data than the wave's youngest write
   * - ``fault_retire_ignores_reports``
     - the page is freed with a report in flight
     - completion report for a free page
   * - ``fault_open_keeps_reports``
     - open leaves the page's partition reports set
     - completion bit set before the wave's data landed
   * - ``fault_retire_with_pending_consumer``
     - software retires a wave that a consumer needs (M3)
     - consumer launched before its producer wave completed
   * - ``fault_no_page_reserve``
     - software keeps no page for pending consumers (M4)
     - deadlock
   * - ``fault_last_freed_early``
     - an entry holding a last beat is freed before older ones
     - completion set before the wave's data landed
   * - ``fault_youngest_first``
     - each bank takes its youngest pending word
     - older write landed after a younger write of the same word
   * - ``fault_short_retire_wait``
     - the retire waits 4 cycles instead of 8
     - page freed before a read accepted ahead of its retire reached the banks
   * - ``fault_no_read_bubble``
     - no read bubble (SR5)
     - the wait bound invariant fails
   * - ``fault_bubble_on_credits_only``
     - bubble counted only while the port is not ready (M1)
     - the wait bound invariant fails
   * - ``fault_bubble_merges_with_conflict``
     - bubble merged with a conflict's not-ready cycle (M2)
     - the wait bound invariant fails

The latest bank read of a read taken in the retire's cycle is the second
half of a conflicting pair, 5 edges later, so the wait of 8 cycles leaves 3
cycles of margin. This follows from the model's timing; only the wait of 4
was run.

Tests for the testbench
-----------------------

All three are in the testbench; the M3 check takes the interface's outcome
(the held consumer is still launched, against the new contents).

* ``+test=starvation``: after the last beat of a wave, keep reading
  vertices 0 and 1 of group 0 every cycle until the wave's consumer is
  launched, and fail if that takes longer than the bound (M1).
* ``+test=starvation``: reads of a conflicting pair placed in the cycle
  before each bubble, with a staged beat waiting on their banks; the beat
  must still land within the bound (M2).
* ``+test=scoreboard``: a consumer held on ``rd_launch_*`` by
  ``rd_launch_ready`` low while its wave is retired, checked against the
  outcome that the interface gives for that case (M3).

M4 is a rule for software and needs no test of the RTL, but the bench's own
command sequences must keep it.

Not covered
-----------

The models leave out the register-port crossing and the command's own
latency, the error counters, the macro cycle of ``ALLOC`` and ``OPEN``,
memory test, resets, the tag of a consumer wave, and the data values
themselves (a write is known by its wave, open and beat). The launch output
is one register, where the RTL has a two-entry buffer. Masked lanes appear
only in the ``staging`` run, as a beat whose lanes in partition 1 are all
masked. The message model checks the progress properties with one handle
only. No run covers eight banks, four partitions or a staging depth of 7.
