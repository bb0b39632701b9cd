==================================
Talus-IC interface specification
==================================

1 Design
========

Talus-IC is the instruction cache and slot expander of one core of the 16-slot
VLIW DSP. The core sends it a redirect with a target address, and it returns a
stream of expanded bundles from that address, one bundle of 16 slots per core
cycle while the lines hit. Lines that miss are requested from L2 one at a time
and arrive as two 256-bit beats. A small register file on the AHB-Lite fabric
enables the cache, invalidates it and counts tag parity errors.

The core ports run on ``clk`` (850 MHz). The register file runs on ``hclk``
(400 MHz), which is asynchronous to ``clk``. This document gives what can be
seen at the ports and registers. The internal structure is given in the
Talus-IC architecture plan.

2 Ports
=======

The ports of the top module ``talus`` are listed in the following table. The
clock column names the clock at whose rising edge the port is sampled or
changes. The only parameter is ``FQ_DEPTH`` (2 or 3, default 3), which sets the
fetch queue depth and changes nothing described here.

=========================  =========  =====  ===========  ==================================================
Port                       Direction  Width  Clock        Meaning
=========================  =========  =====  ===========  ==================================================
``clk``                    in         1                   core clock
``rst_n``                  in         1      async        core reset, active low
``hclk``                   in         1                   fabric clock
``hresetn``                in         1      ``hclk``     fabric reset, active low, released on an ``hclk`` edge
``redirect_valid``         in         1      ``clk``      redirect request, one per edge at which it is high
``redirect_pc``            in         32     ``clk``      redirect target byte address, bits [1:0] ignored
``bundle_valid``           out        1      ``clk``      a bundle is offered
``bundle_ready``           in         1      ``clk``      decode takes the offered bundle
``bundle_op``              out        512    ``clk``      slot s at bits [32s+31:32s], NOP in empty slots
``bundle_slot_valid``      out        16     ``clk``      bit s set when slot s holds an op
``bundle_pc``              out        32     ``clk``      byte address of the bundle header, bits [1:0] zero
``bundle_stop``            out        1      ``clk``      stop bit of the header
``miss_valid``             out        1      ``clk``      a line is requested from L2
``miss_ready``             in         1      ``clk``      L2 accepts the request
``miss_addr``              out        26     ``clk``      line address, byte address bits [31:6]
``refill_valid``           in         1      ``clk``      L2 offers a refill beat
``refill_ready``           out        1      ``clk``      the cache takes a refill beat
``refill_data``            in         256    ``clk``      refill beat, eight words
``ahb_hsel``               in         1      ``hclk``     slave select
``ahb_haddr``              in         8      ``hclk``     byte offset
``ahb_htrans``             in         2      ``hclk``     transfer type
``ahb_hwrite``             in         1      ``hclk``     write when high
``ahb_hsize``              in         3      ``hclk``     transfer size, only 3'b010 is legal
``ahb_hwdata``             in         32     ``hclk``     write data
``ahb_hready``             in         1      ``hclk``     the previous transfer on the bus has ended
``ahb_hrdata``             out        32     ``hclk``     read data, zero outside a read data phase
``ahb_hreadyout``          out        1      ``hclk``     this slave ends its data phase
``ahb_hresp``              out        1      ``hclk``     ERROR response when high
``scan_en``                in         1      static       scan shift enable, also the clock gates' test enable
``scan_mode``              in         1      static       test mode, takes ``rst_n`` around its synchronizer
``scan_in``                in         16     see 11       scan chain inputs
``scan_out``               out        16     see 11       scan chain outputs
=========================  =========  =====  ===========  ==================================================

Every output is driven from a register, through at most a read multiplexer of
registers (``ahb_hrdata``) or a gate with the core reset. No output depends
combinationally on an input, except that ``rst_n`` forces ``bundle_valid``,
``miss_valid`` and ``refill_ready`` low asynchronously.

While ``bundle_valid`` is low the bundle payload outputs (``bundle_op``,
``bundle_slot_valid``, ``bundle_pc``, ``bundle_stop``) hold the values that
they had, and they change only at an edge after which ``bundle_valid`` is high.
They are unknown after reset until the first bundle. ``miss_addr`` is not
defined while ``miss_valid`` is low. The
control outputs (``bundle_valid``, ``miss_valid``, ``refill_ready``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_out``) are never
unknown once each domain's reset has been applied.

3 Bundle format and address fields
==================================

3.1 Bundle
----------

A bundle is a 32-bit header followed by 1 to 16 ops of 32 bits. Only the ops of
occupied slots are stored, in slot order. The header fields are given in the
following table.

=======  ================  =====================================================
Bits     Field             Use
=======  ================  =====================================================
[7:0]    cluster 0 mask    bit s set when slot s (0 to 7) holds an op
[15:8]   cluster 1 mask    bit s-8 set when slot s (8 to 15) holds an op
[16]     stop              copied to ``bundle_stop``
[17]     branch target     not used by the cache
[31:18]  reserved          ignored
=======  ================  =====================================================

Stored op k goes to the slot of the k-th set mask bit, counted from slot 0.
Every slot whose mask bit is clear receives the NOP encoding 32'h0000_0000 and
a clear ``bundle_slot_valid`` bit. The length of a bundle in words is the number
of set mask bits plus one.

A header whose two masks are both zero is padding. The compiler pads so that
every branch target starts a line, and padding only fills the end of a line, so
every word from the first padding header to the end of its line must have bits
[15:0] at zero. The padding of a line starts one past its last word whose bits
[15:0] are not zero. When the word after a bundle lies in the padding of the
bundle's last line, the next bundle is taken from word 0 of the following line,
in the same cycle. A bundle of 17 words that starts at word 15 ends at word 31,
so every bundle lies within two consecutive lines.

The word at a redirect target is taken as a header whatever it holds. If its
masks are both zero, which the format does not allow, one bundle with no valid
slots and a length of one word is delivered. Fetch then continues at word 0 of
the next line when the word lies in the line's padding, and at the next word
otherwise. A zero-mask header that fetch meets after a redirect into a bundle
is delivered in the same way.

3.2 Lines and refill beats
--------------------------

A line is 64 bytes, 16 words. Word w of a line has the byte address
line address x 64 + 4w. The two refill beats of a line carry words 0 to 7
(beat 0) and words 8 to 15 (beat 1), with word i of the beat at
``refill_data[32i+31:32i]``.

3.3 Address fields
------------------

The cache divides a byte address as shown in the following table.

=======  =============  =====================================================
Bits     Field          Use
=======  =============  =====================================================
[1:0]    byte in word   ignored on ``redirect_pc``, zero on ``bundle_pc``
[5:2]    word in line   start word of a bundle
[6]      bank           even or odd set bank
[12:7]   set in bank    SRAM address, 64 sets per bank
[31:13]  tag            19 bits
=======  =============  =====================================================

Sequential fetch goes from line to line in address order and wraps from the
last line of the address space to line 0.

4 Bundle output
===============

A bundle transfers at a ``clk`` edge at which ``bundle_valid`` and
``bundle_ready`` are both high. Once ``bundle_valid`` is high, it stays high and
every payload output stays stable until the bundle transfers, with two
exceptions. A redirect withdraws the offered bundle (section 5), and a core
reset drops ``bundle_valid`` at once (section 10). ``bundle_ready`` may change
at any edge and does not need ``bundle_valid``.

Bundles are delivered in program order from the redirect target. The
``bundle_pc`` of each bundle is that of the previous one plus four times its
length, or word 0 of the next line when the previous bundle ended in padding.

While the lines hit and ``bundle_ready`` is high, one bundle transfers at every
``clk`` edge (13.6 Gops/s with full bundles). This holds for every bundle size,
start word and padding, including a stream of bundles that each take two whole
lines (17 words from word 0, the rest of the second line padding), whichever
line the stream starts on. The fetch queue holds ``FQ_DEPTH`` bundles, and a
low ``bundle_ready`` stalls the pipeline behind it without losing a cycle of
throughput after it rises again.

5 Redirect
==========

``redirect_valid`` and ``redirect_pc`` are sampled at every ``clk`` edge. There
is no ready. Each edge at which ``redirect_valid`` is high is one redirect, so
the core drives it high for one cycle per redirect. Call E0 the edge that
samples a redirect.

* A bundle that transfers at E0 belongs to the old stream. No bundle of the old
  stream transfers after E0, and ``bundle_valid`` is low after E0 until the
  first bundle of the new stream, whose ``bundle_pc`` is ``redirect_pc`` with
  bits [1:0] cleared. This holds with a full fetch queue. With
  ``bundle_ready`` high at E0 only the head bundle transfers at E0, and with
  ``bundle_ready`` low the offered bundle is withdrawn.
* With the lines of the first bundle hitting, no fill or invalidate walk in
  progress or pending, and ``bundle_ready`` high, ``bundle_valid`` rises after
  E0+5 and the first bundle transfers at E0+6.
* A later redirect before the first bundle has been delivered replaces the
  earlier one. The latest redirect always wins.
* A redirect never changes the miss or refill channel. A request that is
  offered or accepted completes with both beats (section 9).

6 Miss request and refill
=========================

6.1 Miss request
----------------

One miss is outstanding at a time. A miss is requested only for the oldest
line that fetch still lacks, so lines are requested in stream order. The
request transfers at a ``clk`` edge at which ``miss_valid`` and ``miss_ready``
are both high. Once ``miss_valid`` is high, it stays high with ``miss_addr``
stable until the request transfers, and only a core reset can withdraw it.
``miss_ready`` may be high before ``miss_valid`` rises. After the request
transfers, ``miss_valid`` stays low until after the edge that takes the second
beat of that line.

6.2 Refill
----------

``refill_ready`` rises after the edge that accepts the request and stays high
until the edge that takes the second beat, so the cache never stalls a refill.
A beat transfers at an edge at which ``refill_valid`` and ``refill_ready`` are
both high. L2 returns exactly two beats for each accepted request, beat 0
first, with any delay before or between them. Beats may come at consecutive
edges. Outside a fill ``refill_ready`` is low and ``refill_valid`` has no
effect.

6.3 What a fill does
--------------------

When the request is accepted, the cache samples the enable for the whole fill.
With the enable set, the victim's tag is written invalid at acceptance, each
beat is written to the victim way as it arrives, and the new tag is written
after the second beat. With the enable clear, no tag or data SRAM is written.
In both cases the line is collected in a fill buffer, which can match a lookup
only once both beats have arrived. It matches until the next request is offered
or a walk starts. The victim is the first way of the set whose entry is invalid
with correct parity, else the first way with a parity error, else the way given
by the round-robin pointer of the bank. The victim is chosen from the entries
of the set as they stand when the request is accepted. The pointer advances
only when it chose a victim that is allocated. Both pointers are 0 after a core
reset and keep their values through an invalidate walk.

7 Registers
===========

7.1 Bus transfers
-----------------

The slave follows AHB-Lite on ``hclk``. An address phase is taken at an edge at
which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and its data
phase follows. SEQ is handled like NONSEQ. A legal access is a 32-bit transfer
(``ahb_hsize`` = 3'b010) to offset 0x00, 0x04 or 0x08. It completes with zero
wait states and an OKAY response, and write data is taken at the edge that ends
the data phase. Any other offset or size receives the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) and changes no
register. IDLE and BUSY transfers receive OKAY with zero wait states.
Outside its own data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY. ``ahb_hrdata`` is zero outside the data phase of a legal
read.

7.2 Register map
----------------

The registers are listed in the following table. Bits not named read 0 and
ignore writes.

========  ===============  ==============  =====  ==========================================
Offset    Register         Access          Reset  Bits
========  ===============  ==============  =====  ==========================================
0x00      CTRL             read, write     0      [0] enable
0x04      INVALIDATE       read, write     0      write [0] = 1 starts a walk, read [0] busy
0x08      PARITY_ERRORS    read, write     0      [15:0] error count, a write of any data
                                                  clears it
========  ===============  ==============  =====  ==========================================

7.3 CTRL
--------

A read returns the value last written, from the data phase after the write
onward. The core uses the new enable from no later than the third ``clk`` edge
after the ``hclk`` edge that wrote it. While the enable is clear, tag hits are
ignored, every lookup misses unless the fill buffer matches, and no line is
allocated. Clearing the enable does not invalidate, so lines allocated before
hit again when it is set.

7.4 INVALIDATE
--------------

A write with bit 0 set starts a walk that clears every tag in 64 ``clk``
cycles. The walk waits for an outstanding fill, including a request not yet
accepted, to complete. A miss requested before the core takes the invalidate
request is filled before the walk, and none is requested after it until the
walk ends. The walk then clears the fill buffer and stalls fetch until it
ends. The walk clears only the tags and the fill buffer. Lines already in the
line queue, lines being read (at most 8 lines) and bundles already in the
fetch queue are still delivered until the next redirect, and every later line
is looked up again.

Software that has changed code in memory writes INVALIDATE, waits for bit 0 to
read 0 and then causes a redirect, after which only the new code is delivered.
Without that redirect the stream goes on from where it was. Its next bundles
can hold the old code of the queued lines, and every line that fetch reaches
after them holds the new code. A line is always delivered whole from one
version, and no old line follows a new one.

With no fill outstanding and no walk running, the walk starts at the fifth
``clk`` edge after the third ``hclk`` edge that follows the edge taking the
write data, or at the sixth when the request's synchronizer resolves late.
That is at most 3 ``hclk`` + 5 ``clk`` cycles after the write. With a fill
outstanding, the walk starts at the second ``clk`` edge after the edge that
takes the fill's second beat.

Bit 0 reads 1 from the data phase after the starting write until the walk has
ended and the crossing has returned to idle. It reads 0 in every data phase
that starts 4 ``clk`` + 5 ``hclk`` cycles or more after the ``clk`` edge at
which the walk ends. Counted in edges from that ``clk`` edge, the change takes
4 ``clk`` and 5 ``hclk`` edges, and up to 5 and 7 when the synchronizers
resolve late. A write of bit 0 = 0 has no effect. A write of bit 0 = 1 while
bit 0 reads 1 is ignored and starts no further walk, so software waits for
bit 0 to read 0 before it starts another walk.

7.5 PARITY_ERRORS
-----------------

A tag entry holds the 19-bit tag, a valid bit and a parity bit that makes the
one-count of the 21 bits even. When a line lookup finds a parity error in any
of its four ways, one error is counted and the failing ways are treated as
invalid. Only lookups whose result is used count, that is a lookup whose line
is appended to the line queue or whose miss is requested. A lookup that hits
the fill buffer still counts an error in its set. A pair read looks up two
lines, so the count can rise by two in one cycle. The count is 16 bits and
saturates at 16'hFFFF.

The fabric side keeps requesting snapshots of the core's count, and a read
returns the last snapshot, so a read never waits, also while the core is in
reset. Errors counted more than 40 ``hclk`` cycles before a read are always in
it. A write clears the count. Reads return 0 from the data
phase after the clearing write until a snapshot taken after the core has
applied the clear arrives, and that snapshot holds only errors counted after
the clear. A snapshot that was in flight when the write came is discarded.

8 Clock domains and crossings
=============================

Four kinds of information cross between the domains, and none of them can be
seen half changed. The enable passes through a two-stage level synchronizer. The
invalidate request and its busy state, and the parity snapshot with its clear,
each use a four-phase request and acknowledge, and the snapshot value is held
stable while the fabric takes it. Either reset returns both sides of each
handshake to idle without losing a request of the other side.

9 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the table says the order is free, either outcome is
correct and the testbench accepts both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Redirect while a miss is offered, not accepted
     - ``miss_valid`` and ``miss_addr`` hold until accepted. The fill
       completes with both beats and is allocated if the enable was set at
       acceptance. The old stream is dropped.
   * - Redirect between acceptance and beat 1
     - The fill completes and is allocated as above. Misses of the new stream
       are requested only after beat 1 has been taken.
   * - Redirect to the line being requested or filled
     - The lookup misses while the fill is incomplete, waits for it and is
       repeated. It then hits the fill buffer and the line is not requested
       again.
   * - Redirect to the victim's old line during a fill
     - The victim tag is already invalid, so the lookup misses and the old
       line is requested again after the fill. No half-old, half-new line is
       ever delivered.
   * - Redirect at the edge that accepts a miss or a beat, or at the edge a
       bundle transfers
     - The miss or beat transfers and belongs to the fill. The bundle
       transferred at E0 belongs to the old stream. A request that rises at
       E0 can be for the old stream, and completes like any offered request.
   * - Lookup of another line of the victim's set during a fill
     - Hits in the other ways as usual. A lookup that needs an SRAM in the
       cycle a beat or tag is written waits one cycle.
   * - Redirect to a line held in the victim's way of another set of the same
       bank, read in the cycle of the victim tag write, a beat or the new tag
     - The read waits one cycle for each write that it meets, so the first
       bundle transfers at E0+7 instead of E0+6. The target's bundles come
       from its own set, and both lines stay resident.
   * - Lookup of the line being filled
     - Misses until both beats are in, then hits the fill buffer.
   * - Redirect during the invalidate walk
     - Taken. Fetch of the new stream starts after the walk ends.
   * - Invalidate while a miss is offered or a fill is in progress
     - The walk starts after the second beat. The filled line is then cleared
       by the walk with the fill buffer.
   * - Enable changed between acceptance and beat 1
     - No effect on that fill. The value sampled at acceptance decides
       whether it is allocated.
   * - Enable changed while lines are queued
     - Lines already in the line queue are delivered. Lookups from the third
       ``clk`` edge after the change use the new value.
   * - Two parity errors in one cycle
     - Both count, the count rises by two, saturating at 16'hFFFF.
   * - Parity errors in several ways of one lookup
     - One error is counted for that lookup.
   * - Code changed in memory, then INVALIDATE, bit 0 read 0, no redirect
     - Bundles of the lines queued before the walk can hold old code. Every
       line that fetch reaches after them holds the new code.
   * - Code changed in memory, then INVALIDATE, bit 0 read 0, then a redirect
     - Only new code is delivered from the redirect on.
   * - Write to INVALIDATE while it reads busy
     - Ignored with an OKAY response. No second walk is started.
   * - Write to INVALIDATE during the walk that follows a core reset
     - A further complete walk runs after it, and bit 0 reads 1 until that
       walk has ended.
   * - Write to INVALIDATE after a fabric reset, while the walk started
       before it still runs
     - Taken. A further complete walk runs after the old one ends, and bit 0
       reads 1 until it has ended.
   * - Write to CTRL, then read of CTRL
     - The read returns the new value, whether or not the core has seen it
       yet.
   * - Clear of PARITY_ERRORS while a snapshot is in flight
     - The snapshot is discarded and the register reads 0 until a snapshot
       taken after the clear arrives.
   * - Read of PARITY_ERRORS as a snapshot arrives
     - The order is free. The read returns either the old or the new
       snapshot, never a mix of the two.
   * - Errors counted while a snapshot is copied
     - The order is free. Each error appears in that snapshot or in the next
       one, and is never lost or counted twice.

10 Resets
=========

10.1 Core reset
---------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Call e1, e2, e3 and e4 the first to fourth ``clk`` edges after
``rst_n`` rises. When ``rst_n`` rises clear of the sampling window of e1, the
core leaves reset at e2. A redirect sampled at e1 or earlier is then ignored,
and one sampled at e2 is taken. When ``rst_n`` rises within that window, the
first synchronizer stage can resolve low at e1, and the core then leaves reset
at e3.

* A redirect sampled at e4 or later is always taken, and the tile sends its
  first redirect after a core reset no earlier than e4. A redirect sampled
  before e4 may be taken or ignored.
* ``bundle_valid``, ``miss_valid`` and ``refill_ready`` fall as soon as
  ``rst_n`` falls and stay low until the core has left reset.
* Every core register that holds control state is reset. The line queue, the
  fetch queue, any miss or fill in progress and the parity count (to 0) are
  cleared, and the enable is taken again from CTRL through its synchronizer.
* After every core reset the invalidate walk runs (64 ``clk`` cycles), because
  the SRAM contents are unknown. The first redirect after the reset waits for
  it, so the first lines after a reset always miss.
* Fetch is idle after a reset until the first redirect. There is no reset
  address.
* L2 must drop a request in progress and any beats it owes when the core is
  reset, as the Talus-IC integration notes require of the tile.
* The register file keeps CTRL. If a walk had been requested and was running,
  INVALIDATE keeps reading 1 while the core is in reset and until a complete
  walk after the reset has ended. If it had ended and bit 0 still read 1, bit
  0 reads 0 once the crossing is idle, or 1 until a complete walk after the
  reset has ended. The order is free. PARITY_ERRORS returns the last snapshot,
  with zero wait states, while the core is in reset and until the first
  snapshot after the reset arrives, no later than 40 ``hclk`` cycles after the
  core has left reset. That snapshot holds only errors counted after the
  reset.

When ``scan_mode`` is high, ``rst_n`` is used directly as the core reset and
the synchronizer is bypassed.

10.2 Fabric reset
-----------------

``hresetn`` is asserted and released synchronously to ``hclk`` by the fabric.
It is a timed input with the AHB-Lite budget.

* From the first ``hclk`` edge that samples ``hresetn`` low until it is
  released, no transfer has an effect, ``ahb_hreadyout`` is high,
  ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is zero.
* CTRL is cleared, so the core continues with the cache disabled from the
  third ``clk`` edge after the reset edge. A fill in progress keeps the enable
  it sampled.
* The fabric sides of both handshakes return to idle. A walk already started
  in the core completes. INVALIDATE reads 0 after the reset, unless the core
  still shows the acknowledge of a walk that has ended, in which case it reads
  1 until that acknowledge has been withdrawn and a write during that time is
  ignored as in section 7.4. A start written while the old walk still runs
  starts a further complete walk after it, and bit 0 reads 1 until that walk
  has ended.
* The fabric reset clears PARITY_ERRORS as a clearing write does. The
  register reads 0 from the reset on, the request that follows the reset
  carries a clear to the core, and the register reads 0 until a snapshot
  taken after the core applied that clear arrives, which holds only errors
  counted after it. An error counted between the reset and the arrival of the
  clear in the core (a few cycles of both clocks) may or may not be in it.
* The core ports continue without a break.

10.3 First transfer after a reset
---------------------------------

No port takes a transfer while the logic behind it is in reset. The first edge
at which each port can take a transfer is given in the following table.

=====================  ============================================================
Port                   First edge that can take a transfer
=====================  ============================================================
Redirect               e2, the second ``clk`` edge after ``rst_n`` rises, or e3 when
                       the first synchronizer stage resolves low at e1. A redirect
                       at e4 or later is always taken.
Bundle output          after the first redirect taken and the walk
Miss request           after the first redirect taken and the walk
Refill                 the edge after a miss request has been accepted
AHB-Lite               the first ``hclk`` edge at which ``hresetn`` is high, which
                       takes an address phase
=====================  ============================================================

11 Scan and test
================

The design has 16 scan chains. Chains 0 to 14 hold the core domain and are
shifted on ``clk``, and chain 15 holds the fabric domain and is shifted on
``hclk``. ``scan_in[n]`` and ``scan_out[n]`` belong to chain n. In shift mode
``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at 10 ns. In
functional mode both are held at 0. ``scan_en`` is also the test enable of
every clock gate, so every register is clocked during shift.
