=======================
Talus-IC plan review
=======================

1 Scope
=======

The Talus-IC architecture plan was reviewed before design work, against the
Talus-IC partition hand-off sheet alone. The review worked concrete cases
through the plan step by step, covering ordinary operation, limits, errors and
mode changes, and the budgets, and kept only faults that a failing case shows.
The plan carries every fix below. Later work that changes the architecture is
reviewed the same way and adds rows.

2 Findings
==========

The findings are given in the following table, with the test or run that
covers each. The testbench runs are named by their ``test`` argument, and
each runs with the seed of the run list in the Talus-IC architecture plan,
section 16.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Hits with ``bundle_ready`` high and 16-op bundles from word 0, or
       17-word bundles from words 13 to 15. With 5 line places (a 3-line
       window and a 2-line pair register) and credit from registers, F1 cannot
       issue the next pair in time, and 4 bundles leave in 5 cycles (about
       0.8 bundles per cycle, 10.3 Gops/s).
     - serious
     - 8-entry circular line queue, credit from registered state counting
       the reads in F1, F2 and W. The credit is counted by line since row 20,
       and 8 entries are then the least for two lines per cycle.
     - ``test=workload``, ``hit_bundles_per_cycle`` (1.000 measured)
   * - 2
     - A bundle at words 0 to 9, padding in words 10 to 15, the next bundle at
       word 0 of the next line. The loop lands on word 10, skips the rest, and
       ``bundle_valid`` drops for one cycle although every line hits.
     - serious
     - Each line's padding start is worked out when it enters the queue, and
       the loop moves straight to the next line start when its sum falls in
       padding.
     - ``test=workload``, bundles ending at the last header before padding,
       inside and after the hit passes
   * - 3
     - Gray-coded parity count across the crossing. A clear from 5 moves Gray
       0111 to 0000 in one edge and a fabric sample can read 6 or 7. Two
       errors in one cycle move the count by two. A core reset drops all bits
       at once. A read right after the clear returns the old count.
     - serious
     - Held snapshot over a four-phase handshake, the clear carried by the
       same handshake, the register reading 0 from the clearing write onward.
     - ``test=parity`` (errors in both banks in one cycle, clear then an
       immediate read, core reset during a count), ``test=saturation``, the
       crossing check of sign-off
   * - 4
     - ``hresetn`` rises and the master's first write (CTRL = 1) comes at the
       next edge while a release synchronizer still holds the slave in reset.
       ``rst_n`` rises and the boot redirect comes at the next edge while the
       redirect register is still in reset. Both transfers are lost.
     - serious
     - ``hresetn`` follows the AHB rule and is timed with the AHB budget, so
       the slave is live at the first edge. ``rst_n`` keeps its synchronizer,
       and the interface states the first edge at which a redirect is taken.
       Row 19 moves that edge from the second to the fourth ``clk`` edge after
       ``rst_n`` rises, and supersedes this row on that point.
     - ``test=fabric_reset`` (an access in the first cycle after
       ``hresetn``), ``test=core_reset`` (after a release clear of an edge, a
       redirect at e2, taken, and at e1, ignored)
   * - 5
     - L2 accepts a miss for line X and beat 0 is taken, then ``rst_n`` alone.
       After the reset a miss for Y takes X's beat 1 as Y's low half, and
       every later fill is shifted by one beat.
     - serious
     - A core reset resets both channels at both ends, and the integration
       notes require it of the tile.
     - ``test=core_reset``, core reset between the beats and between request
       and beat 0 (model case M2), with the L2 model obeying and checking the
       rule
   * - 6
     - Way 3 of set s holds Y. A miss on X writes beat 0 into way 3, then a
       redirect to Y hits way 3 (tag still Y) and delivers X's words.
       Clearing the enable between the beats leaves Y's tag over X's data.
       With the cache disabled the fill buffer can match with halves of two
       lines.
     - serious
     - Victim tag written invalid when the request is accepted, new tag after
       the second beat, enable sampled once per fill, fill buffer matching
       only when complete.
     - ``test=miss`` (the victim's old line looked up between the beats),
       ``test=disabled`` (the enable cleared between the beats, model cases
       M3 and M4), the fetch pipeline model
   * - 7
     - Way select with the tags at the south mouth. A hit in the top-row way
       needs tag out 240 ps, compare 495, hit carried north 685, chain south
       915, multiplexers and wire 1,050, and with setup, uncertainty and OCV
       about 1,180 ps against 1,176.
     - serious
     - Tags and hit logic at the north end of each channel, hits travelling
       south with the chain, a copy of the hit per column, SLVT and an early
       tag clock as levers. About 980 ps.
     - Placed timing at the slow corner, the way-select paths in the first
       placement run record. The first placement reports 11.6 ps of slack
       (estimate, typical-only macro view).
   * - 8
     - Boundary loop about 2.5 times its budget. A 16-op bundle at word 15
       goes through the offset, a select tree, a 16:1 header multiplexer, the
       mask count and add, and the advance to three window clock gates with
       their setup and early gated clock, about 1,330 ps.
     - serious
     - Window read in place from the line queue, lengths worked out on entry,
       the loop ending on a 7-bit position register, the realigner on its own
       copy of it. About 610 ps.
     - Placed timing at the slow corner, the loop's paths in the first
       placement run record. The first placement reports 173.1 ps of slack
       on the worst path from the position register, which ends on the
       realigner's copy of it.
   * - 9
     - If the 3% IR limit were the total from bump to cell, the block's 3%
       and at least 1.1% of the top's drop would give about 4.1% at a top-row
       macro.
     - minor
     - The hand-off sheet gives the 3% to this partition, measured from the
       M8 crossings stated in the integration notes. The grid is designed for
       2% so that the frozen rev B grid keeps margin.
     - ``ir`` in the full sign-off run, fed at the stated crossings
   * - 10
     - The plan said the core keeps its enable during a fabric reset, but
       CTRL resets to 0 and the level synchronizer passes that on.
     - minor
     - A fabric reset alone clears CTRL, and the cache runs disabled.
     - ``test=fabric_reset``, fabric reset alone in mid-traffic
   * - 11
     - Hits with ``bundle_ready`` high and a run of 17-word bundles that each
       start a line and end in padding after one word of the next line. Each
       bundle frees two lines at once, and when the run falls across the pair
       reads an 8-entry queue with credit by pairs cannot keep one bundle per
       cycle.
     - minor
     - None at first, for the cost of a further entry. Superseded by row 20,
       which makes one bundle per cycle a requirement on this stream and
       meets it with credit by line in the same 8 entries.
     - ``test=workload``, ``padding_stream_bundles_per_cycle`` on the run
       straddling the pair reads (1.000) and ``two_line_bundles_per_cycle``
       on the run aligned to them (1.000)
   * - 12
     - Software changes code and writes INVALIDATE while a walk is ending.
       Fetch resumes when the walk ends, a few cycles before busy falls, and
       the write is ignored because busy still reads 1, so a line fetched in
       that window can hold old code.
     - minor
     - None in hardware. The interface specification states that software
       waits for busy to read 0 before it starts another walk, and then
       causes a redirect, after which only the new code is delivered. Row 22
       states what is delivered without that redirect.
     - ``test=invalidate`` (walks started at random moments),
       ``test=registers`` (random transfers against a register model)

3 Later findings
================

The findings made after design work began are given in the following table.
They came from the message model, the testbench and the mutant run, and each
was fixed in the RTL and reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, and what remains
     - Covered by
   * - 13
     - Hits with ``bundle_ready`` high on the workload. The line queue
       released an entry one edge after the position left it, so a freed line
       returned five cycles later and the workload measured 0.994 bundles per
       cycle.
     - serious
     - Entries are released at the edge the position leaves them, and a
       released entry is used four edges later. The free count stays a
       register. The workload and two-line bundles aligned to the pair reads
       then reached 1.000. Streams of two-line bundles that straddle the pair
       reads still lost cycles with credit by pairs, which row 11 accepted.
       Row 20 resolves that limit with credit by line, and every stream now
       runs at one bundle per cycle.
     - ``test=workload``, ``hit_bundles_per_cycle``,
       ``padding_stream_bundles_per_cycle`` and
       ``two_line_bundles_per_cycle``
   * - 14
     - Model case M1. A fabric reset during a walk, CTRL written in the
       first cycle after it, a line filled at the walk's end, and an
       INVALIDATE start written just after that fill. The fabric still holds
       a low acknowledge sampled before the core finished, raises the request
       at once, sees the old walk's acknowledge and reports the invalidate done
       without a walk after the write. The filled line stays valid.
     - serious
     - A start waits three ``hclk`` cycles as pending and raises the request
       only on an acknowledge sampled low after the write. The message model
       passes with the wait.
     - ``test=fabric_reset`` (model case M1, with the start moved over three
       ``hclk`` cycles)
   * - 15
     - A lookup with a parity error whose line was then dropped (after a
       redirect, or with the miss control busy so that fetch replays it)
       counted an error. The count exceeded the lookups whose result was used,
       a replayed lookup counted twice, and ``test=parity`` failed.
     - minor
     - An error is counted a cycle after the lookup, and only for a line that
       is appended to the line queue or whose miss is requested. A flush or
       a busy miss control drops the error with the line.
     - ``test=parity``
   * - 16
     - The RTL as Yosys reads it loses every refill write. Yosys writes the
       per-way write enables of the miss control and the line queue as
       part-selects with negative offsets, which Verilator reads as zero. The
       unmutated testbench runs of the mutant check failed on every fill.
     - serious
     - The write enables are built by loops over constant slices, so that
       every tool reads the same enables. The unmutated runs of the mutant
       check now pass.
     - The mutant check of sign-off (its unmutated runs)

4 Second review of the plan
===========================

A second review worked the cases below through the plan and the interface
specification. Each is settled in the interface specification and covered by
the testbench. Rows 20 and 21 failed on the RTL as it then stood and were
fixed in it. The results are those of the RTL with credit by line, the
8-entry line queue and a fabric reset that clears the count.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, and what remains
     - Covered by
   * - 17
     - Redirect while the fetch queue is full of old bundles. With
       ``bundle_ready`` high at E0 the head transfers at E0, and a queue that
       is cleared one edge late would let the next old bundle transfer at
       E0+1. With ``bundle_ready`` low, an old bundle could stay offered.
     - serious
     - The edge E0 clears the queue's valid bits from the raw
       ``redirect_valid``. A bundle transferring at E0 is old, and
       ``bundle_valid`` is low after E0 until the target's bundle, so a
       waiting bundle is withdrawn. Passes.
     - Bundle checker in every run (an offered or transferred bundle after E0
       must carry the target's ``bundle_pc``), ``test=backpressure`` (24
       redirects at a full queue, 12 with a transfer and 12 with a withdrawal
       at E0)
   * - 18
     - A miss on a line of bank 0, set 5, victim way 2 is accepted, then a
       redirect to a line held in bank 0, set 9, way 2. If the victim tag
       write, a beat or the new tag took the SRAM port in the cycle of the
       target's read, a shared address or way select could read set 5 or
       write set 9.
     - serious
     - A write takes the single port and the read of that cycle waits one
       cycle, so the first bundle comes at E0+7. Passes: for each write the
       read met it at exactly one of the five edges tried, and the target's
       bundles and all five lines of both sets were correct afterwards.
     - ``test=miss`` (victim tag, beat 0 and beat 1 with the new tag, each
       placed on the edges E0-2 to E0+2)
   * - 19
     - ``rst_n`` rises just before an edge and the first synchronizer stage
       resolves low there. The core leaves reset one edge later than stated,
       and a boot redirect at the stated second edge is lost.
     - serious
     - The tile sends its first redirect no earlier than the fourth edge
       after ``rst_n`` rises, which is always taken. Earlier redirects may be
       taken or ignored. Passes with the release 50 ps before and 50 ps after
       an edge. This row supersedes the second edge stated in row 4.
     - ``test=core_reset`` (both releases, first redirect at the fourth edge
       of the early release)
   * - 20
     - Bundles of 17 words from word 0 with padding after them, starting on
       the second line of a pair read, so that each one takes two lines that
       come from two reads. With credit by pairs and 8 line queue entries the
       stream ran at 0.774 bundles per cycle, and the workload at 0.986.
     - serious
     - One bundle per cycle is a requirement on this stream. Credit is
       counted by line in place of the 10-entry queue first proposed. F1
       reads line L alone when the queue has room for one line, and the next
       pair starts at L+1. Then I(c+1) = min(I(c)+2, R(c)+8), and the loop
       needs at most R(c+3)+2 lines, so the 8 entries keep one bundle per
       cycle on every stream (Talus-IC architecture plan, section 4.4).
       Passes: ``padding_stream_bundles_per_cycle``,
       ``hit_bundles_per_cycle`` and ``two_line_bundles_per_cycle`` 1.000,
       ``redirect_latency_cycles`` 6. This row supersedes the accepted limit
       of rows 11 and 13.
     - ``test=workload`` (24 such bundles inside every hit pass, measured
       alone and within ``hit_bundles_per_cycle``), the fetch pipeline model
       with credit by line
   * - 21
     - PARITY_ERRORS with one domain reset alone. A read while ``rst_n`` is
       held low could wait for the core. After ``hresetn`` alone the fabric
       reads 0, then the next snapshot brings back the count from before the
       reset.
     - minor
     - Reads are answered from the fabric's snapshot and never wait, and
       during a core reset they return the last snapshot. A fabric reset
       carries a clear to the core as a clearing write does, so the register
       reads 0 until an error counted after the reset. The read during the
       core reset passes. The fabric reset case failed at first (the register
       read 2 again after the reset) and passes since the fabric reset leaves
       a count clear pending.
     - ``test=parity`` (reads of the count during a core reset of 80
       cycles), ``test=fabric_reset`` (2 errors, fabric reset, 40 reads of
       0, then 1 after one new error)
   * - 22
     - Code is rewritten in memory, INVALIDATE is written and busy reads 0.
       The walk clears the tags and the fill buffer only, so lines already in
       the line queue, reads in flight and bundles in the fetch queue still
       deliver the old code.
     - minor
     - None in hardware. The interface specification states that old code can
       follow a walk until the next redirect, that new code follows once fetch
       passes the queued lines, and that software causes a redirect after busy
       reads 0. Passes: old lines and then only new lines without a
       redirect, only new code after a redirect.
     - ``test=invalidate`` (both sequences, each line checked against the old
       and the new code)
