17 Protocol models
==================

The miss, fill, redirect, invalidate and reset rules of sections 4, 6 and 7 are
checked in two Murphi models before their RTL is written. The models are
explicit-state, checked with rumur, and run by ``make model``, which fails on
any error, a crash or a run longer than five minutes. Both are built at the
smallest size at which requests collide on one set, one way and one fill.

The following table gives the two models and their last run (4 threads).

==========================  ======================================  ==========  =======
Model                       Size                                    States      Time
==========================  ======================================  ==========  =======
``talus_messages.m``        3 lines, 1 set, 2 ways, 1 reset each    5,245,180   40 s
``talus_fetch.m``           4 lines, 2 banks of 1 set and 1 way     284,914     36 s
==========================  ======================================  ==========  =======

17.1 Message model
------------------

The message model holds fetch, miss control, L2 and the register block as
separate agents. Fetch sends a miss need to miss control and takes a fill
done back. Miss control holds ``miss_valid`` until L2 accepts, then takes
beat 0 and beat 1 in turn. The register block writes CTRL and INVALIDATE,
and the enable, the invalidate request and its acknowledge cross through
synchronizers whose delay is unbounded. Every receiver takes every message
that arrives, and a message that its state does not expect is an error.
Core reset and fabric reset are rules that can fire in any state.

The model checks the properties listed below.

===========  ==========================================================
Class        Property
===========  ==========================================================
Ownership    one miss outstanding, L2 owes beats only for the accepted
             line, no beat before acceptance or after a core reset
Order        beat 0 before beat 1, tag written only after beat 1
Data         a lookup of a tag or of the fill buffer never returns
             halves of two different lines
Invalidate   a line valid at the start write is gone when the
             register block sees the walk acknowledged
Progress     from every state fetch can deliver a line again, miss
             control can return to idle and the invalidate can end
===========  ==========================================================

Progress is a liveness property (a state that satisfies it can be reached
from every state). Each reset can fire once per run, so a state that is
stuck without a reset is found whenever it can be reached with at most one
reset of each domain.

17.2 Fetch pipeline model
-------------------------

The fetch model advances R, F1, F2 and W and the miss control by one core
clock edge per step, with the redirect, the lines consumed by the boundary
loop (0 to 2), the L2 handshake, the synchronized enable and an invalidate
start chosen freely each cycle. The tag and data macros are read at the
edge that ends F1, the fill buffer is matched at the edge that ends F2, and
the lines read enter the 8-entry line queue at the edge that ends W. The
line queue is a counter, and every line that enters it is checked against
the next expected line of the stream and against memory. The credit is
counted in lines from registered state. F1 counts two lines for a pair read
in F2, one for a single read, and one for each line present in the line
pair register, and compares the sum with the free entries. It reads the pair
(L, L+1) when two more lines fit and line L alone when one fits, and the
next read then starts at L+1. The replay from the missing line, the redirect
flush and the walk are as sections 4 and 6 state. The only stalls are the
credit rule, a pending or running walk, a miss in flight and an array write
in the cycle.

The model checks that every line entering the queue equals memory and is
the next line of the stream after the latest redirect, that the queue never
overflows, that a tag is valid only with both halves written, and that a
line always enters the queue again, miss control returns to idle and a walk
ends.

17.3 Rules fixed by the models
------------------------------

The models need the following rules, which the RTL and the interface
specification must follow.

Miss and refill
   The victim tag is written invalid at the edge after the one at which
   ``miss_valid`` and ``miss_ready`` are both high, and the enable is
   sampled at the acceptance edge for the whole fill. ``refill_ready`` is
   high from the cycle after acceptance until beat 1 is taken. A beat is
   held in the refill input register for one cycle and written to the
   victim and the fill buffer at the next edge. The tag write and the fill
   buffer's complete flag are set at the same edge as the write of beat 1.

Fill buffer
   The fill buffer is cleared at acceptance and matches a lookup only when
   complete. With the cache disabled, a pair that hits the fill buffer in
   line 0 and misses in line 1 appends line 0, so the stream advances one
   line per fill.

Array port
   Every read reads both banks, a single read too, so F1 issues no read at
   an edge at which any tag or data macro is written (victim invalidation,
   beat write, tag write, walk). The stall is known one cycle ahead from
   registered state.

Single read
   F2 drops line L+1 of a single read. Only line L can be appended or
   missed. A miss of L+1 in that read is not a miss of the stream, and the
   next read starts at L+1 and looks it up again.

Miss while a fill is outstanding
   A miss found in F2 while miss control is busy, or while a walk is
   pending, is not queued. Fetch waits and replays from the missing line
   when miss control is idle and no walk is pending or running. The replay
   is started by the idle level and not by a completion pulse, because a
   lookup whose F2 edge is the fill's last write edge misses and would
   otherwise wait for a pulse that has already gone.

Redirect during a miss
   Fetch keeps its record of the outstanding fill across a redirect. A miss
   of the new stream raises ``miss_valid`` only after beat 1 of the old
   fill has been taken and written. The old fill is allocated if it was
   sampled enabled.

Walk
   A walk starts only when miss control is idle, which includes a request
   not yet accepted. From the cycle at which the walk becomes pending, fetch
   issues no read and no new miss is requested, so a stream of misses
   cannot hold the walk off.

Credit at a redirect
   At the flush edge after a redirect, F1 issues the target pair without
   the credit test, because the line queue and the stages F2 and W are
   emptied at that edge. This keeps the 6-edge redirect latency when the
   queue was full.

Invalidate handshake
   After a start write, INVALIDATE stays pending for at least three hclk
   cycles and raises the request only if the synchronized acknowledge is
   low at the end of that time. The core raises the acknowledge after a
   walk whose clear came after it saw the request high, and drops it when
   it sees the request low. A walk that was already running when the
   request was seen counts, because fetch is stalled for the whole walk.

Two hits on one line
   A line can be valid in two ways of a set. A lookup with the cache
   disabled misses a line that is still valid, and if the enable returns
   before ``miss_valid`` is accepted the fill allocates the line in a second
   way. Both ways hold the same data, so the way-select OR of two hits is
   correct. The RTL must not treat two hits as an error, and a parity check
   must cover each way on its own.

17.4 Flaw found in the plan
---------------------------

Section 8 states that the four-phase invalidate handshake returns both sides
to idle after either reset. That alone does not keep an invalidate. If the
fabric resets while the core is walking, the fabric synchronizer can still
hold a low acknowledge sampled before the core finished. A start written
just after the walk then raises the request at once, the core still shows
the acknowledge of the old walk, and the register block reports the new
invalidate done without a walk after the write. A line filled between the
two walks stays valid. The pending time in 17.3 removes the case, and the
message model passes with it.

17.5 Bench cases
----------------

Each counterexample below is a testbench case. The first was found in the
message model before the pending time was added. The others are the traces
that the model gives when the named rule is removed, and each checks that rule
in the RTL. L2 returns beats without wait states unless stated. The cases run
in ``test=fabric_reset`` (M1), ``test=core_reset`` (M2), ``test=disabled`` (M3,
M4, M8), ``test=invalidate`` (M5), ``test=miss`` (M6) and
``test=backpressure`` (M7).

The following table gives the cases.

====  ===================================================================  =====================================
Case  Stimulus                                                             Expected
====  ===================================================================  =====================================
M1    CTRL = 1. Write INVALIDATE start and assert ``hresetn`` for one      After INVALIDATE reads 0, a redirect
      hclk cycle while the walk runs. Write CTRL = 1 in the first cycle    to line A misses (``miss_valid`` with
      after the reset, redirect to line A so that it is filled at the      ``miss_addr`` of A)
      walk's end, and write INVALIDATE start in the first hclk cycle
      after A's tag write. Repeat with the write moved 1 and 2 hclk
      cycles later.
M2    Accept a miss for X, take beat 0, pulse ``rst_n``. After the reset   ``refill_valid`` never high while
      walk, redirect to a line Y that misses.                              ``refill_ready`` is low, Y's line
                                                                           data correct
M3    CTRL = 1, miss on X. Clear CTRL after ``miss_ready`` and before      Every bundle of X equals memory,
      beat 0, set it again before beat 1, then redirect to X twice.        X is allocated
M4    CTRL = 0, redirect to X that misses. Redirect to X again between     No bundle of X before beat 1 has
      beat 0 and beat 1.                                                   been written
M5    Miss on X. Write INVALIDATE start between beat 0 and beat 1, then    The walk starts after beat 1, the
      redirect to X after INVALIDATE reads 0.                              redirect misses and refetches X
M6    Miss on X with L2 holding ``miss_ready`` low for 20 cycles.          Second ``miss_valid`` only after
      Redirect to a line Z that misses while the request waits.            beat 1 of X, then Z delivered
M7    Hits from a redirect with ``bundle_ready`` low until the line        Bundles in stream order, none lost
      queue is full, then high, repeated with 17-word bundles.             or repeated
M8    CTRL = 1, fill A. CTRL = 0, redirect to A (misses). CTRL = 1 so      Bundles of A equal memory in every
      that it reaches the core before ``miss_ready``. Redirect to A.       case, no parity error counted
====  ===================================================================  =====================================

17.6 What the models leave out
------------------------------

The models leave out tag parity, the parity count and its handshake, the
AHB error response, and the whole bundle side after W (boundary loop,
realigner, expander and fetch queue). Memory is constant, so the pipeline
model cannot show stale data after an invalidate, and the message model
checks invalidates with a marker on the lines valid at the start write.
The fetch model has one way per bank, so victim choice by first invalid way
and by the round-robin pointer is checked only in the message model. A
version with two ways and six lines passed 40 million states without an
error and without finishing in 30 minutes, so it was cut. The fetch model
redirects only to lines 0 and 3, one even and one odd, and has a walk of
one set, so the fetch stall during a 64-cycle walk is checked only in the
message model. Neither model checks the redirect latency or throughput.
Each reset is taken at most once per run.
