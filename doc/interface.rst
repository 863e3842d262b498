===========================
Langres-LRC interface
===========================

This document specifies what you see at the ports and registers of the
Langres-LRC engine, ``lrc_engine``, and of its partition, ``lrc_slice``. It is
written so that you can verify the engine from it. The specification
describes how the engine works inside.

The engine takes stripes of twelve shards on a 512-bit AXI4-Stream, one
descriptor for each stripe on a 128-bit valid/ready link, and code profiles
through a 32-bit AXI4-Lite port. It returns the encoded or rebuilt shards on a
second AXI4-Stream and one 64-bit completion for each descriptor.

Ports
=====

Engine
------

The module header lists the ports in this order: clocks, resets, ingress,
descriptor, egress, completion, AXI4-Lite and scan. Every functional output is
driven from a flip-flop. A ready or valid output may pass an AND with the
domain's reset after that flip-flop. Every functional input is registered
before any logic other than the port's own skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, 500 MHz, rising edges aligned with ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``rst_ctrl_n``
     - in
     - 1
     -
     - control reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 512
     - core
     - ingress beat, byte ``j`` in bits ``8j+7:8j``
   * - ``s_axis_tuser``
     - in
     - 5
     - core
     - bits 3:0 shard index, bit 4 stripe bit
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - beat 63 of a shard
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     -
   * - ``desc_data``
     - in
     - 128
     - core
     - descriptor
   * - ``desc_valid``
     - in
     - 1
     - core
     -
   * - ``desc_ready``
     - out
     - 1
     - core
     -
   * - ``m_axis_tdata``
     - out
     - 512
     - core
     - egress beat
   * - ``m_axis_tuser``
     - out
     - 5
     - core
     - bits 3:0 shard index, bit 4 output stripe bit
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - beat 63 of an output shard
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     -
   * - ``m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``cpl_data``
     - out
     - 64
     - core
     - completion
   * - ``cpl_valid``
     - out
     - 1
     - core
     -
   * - ``cpl_ready``
     - in
     - 1
     - core
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - control
     - write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - control
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - control
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - control
     -
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - control
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - control
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - control
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - control
     - read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - control
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - control
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - control
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - control
     -
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs, tied low in RTL

Partition
---------

``lrc_slice`` owns bytes ``16p`` to ``16p+15`` of every beat, where ``p`` is
its instance number. Every ``fill_`` and ``drain_`` input is registered at the
partition edge, and every output comes from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top's edge and again at the partition's
   * - ``fill_valid``
     - in
     - 1
     - a beat for the lane FIFO
   * - ``fill_data``
     - in
     - 128
     - bytes ``16p`` to ``16p+15`` of the beat, the first in bits 7:0
   * - ``fill_coef``
     - in
     - 32
     - coefficient of output slot ``k`` in bits ``8k+7:8k``
   * - ``fill_beat``
     - in
     - 6
     - accumulator word, the beat address within the shard
   * - ``fill_bank``
     - in
     - 1
     - accumulator bank
   * - ``fill_first``
     - in
     - 1
     - beat of the stripe's first shard, written without reading
   * - ``fill_last``
     - in
     - 1
     - last beat of the stripe, the bank is full once it is popped
   * - ``fill_credit``
     - out
     - 1
     - one pulse for each beat popped from the lane FIFO
   * - ``drain_valid``
     - in
     - 1
     - read command
   * - ``drain_bank``
     - in
     - 1
     - bank to read
   * - ``drain_output``
     - in
     - 2
     - output slot ``k``
   * - ``drain_addr``
     - in
     - 6
     - word
   * - ``drain_last``
     - in
     - 1
     - last read of this bank's drain, the bank is free afterwards
   * - ``drain_data``
     - out
     - 128
     - 16 bytes of output ``k``, word ``a``, zero between results (in the first cycle of a reset it can still hold the dropped result)
   * - ``drain_data_valid``
     - out
     - 1
     - ``drain_data`` holds a read result
   * - ``scan_en``
     - in
     - 1
     - scan mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, tied low in RTL

Partition timing
~~~~~~~~~~~~~~~~

The partition executes every command with a fixed latency. In the table
below a command is at the pins in cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command in cycle ``t``
     - Result
   * - ``fill_valid``, with the FIFO empty and the bank not full
     - the beat is popped in cycle ``t+2`` and ``fill_credit`` is high in cycle ``t+3``
   * - ``drain_valid``
     - ``drain_data`` and ``drain_data_valid`` in cycle ``t+4``
   * - ``drain_valid`` with ``drain_last``
     - the bank is free at the end of cycle ``t+1``, so a beat for it can be popped in cycle ``t+2``

A beat popped in cycle ``p`` reads its accumulator word at the end of cycle
``p+1`` and writes the sum back at the end of cycle ``p+3``. A drain read of
a bank that is presented at least one cycle after the ``fill_credit`` of the
bank's last beat returns the final data.

A bank becomes full when the beat with ``fill_last`` for it is popped, and a
beat for a full bank waits at the head of the FIFO. The top sends
``fill_last`` only in a stripe that succeeds. A failed stripe therefore never
fills its bank, and the next stripe uses the same bank. Its first-shard beats
overwrite the words that the failed stripe left.

Partition reset
~~~~~~~~~~~~~~~

``rst_n`` is registered once more at the partition edge. A command presented
in the first cycle with ``rst_n`` high is dropped, and commands are accepted
from the next cycle. A reset empties the lane FIFO, frees both banks and
drops the credits and drain results in flight. It does not clear the
accumulators, because every stripe starts with ``fill_first`` beats.

Partition collisions
~~~~~~~~~~~~~~~~~~~~

The lane FIFO is 8 entries deep. A push happens only when the FIFO is not full
and a pop only when it is not empty, both judged on the count at the start of
the cycle. The count then becomes count + push - pop.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Count
     - After
     - Push and pop requested in the same cycle
   * - 0
     - 1
     - The pop is refused because the FIFO is empty. The push is written, and the beat can be popped from the next cycle.
   * - 1
     - 1
     - Both happen. The pop takes the old head and the push writes at the write pointer.
   * - 7
     - 7
     - Both happen.
   * - 8
     - 7
     - The pop happens. The push is dropped and returns no credit. The top's credit counter never sends a beat without a credit, and an assertion in the top flags one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - The last beat of a bank popped in the cycle in which a ``drain_last`` for that bank frees it
     - The bank stays full. The release applies to the bank's earlier fill.
   * - A fill read and a drain read of one bank in one cycle
     - The fill takes the bank's read port and the drain returns the fill's word. The top never drains a bank before it is full, and an assertion in the accumulator store flags this case.
   * - A read and a write of one accumulator word in one cycle
     - The accumulator wrapper follows WRITE_FIRST, so the read returns the new word. The pipeline never makes this access, because two updates of one word are 64 beats apart, and an assertion in the wrapper flags it.

Clocks
======

``clk_core`` and ``clk_ctrl`` are related. Their rising edges are aligned,
and every second ``clk_core`` edge is a ``clk_ctrl`` edge. Paths between them
are timed and have no synchronizer. A transfer between the domains is a
four-phase request and acknowledge with levels, each level held for at least
one control cycle. In shift mode both clocks run at 200 MHz.

Streams
=======

Beats and shards
----------------

A beat is 64 bytes, byte ``j`` in ``tdata[8j+7:8j]``. A shard is 4096 bytes
in 64 beats, and beat ``b`` carries shard bytes ``64b`` to ``64b+63``. TLAST
is high on beat 63 of every shard and only there. ``tuser[3:0]`` is the shard
index and is constant over the 64 beats of a shard.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Index
     - Shard
   * - 0 to 11
     - data
   * - 12
     - local parity of group 0, the columns where row 12 of the profile is 1
   * - 13
     - local parity of group 1, the columns where row 13 is 1
   * - 14, 15
     - global parities

Stripes
-------

A stripe carries exactly twelve source shards, in any order, each index in
the descriptor's source set and no index twice. An encode's source set is
shards 0 to 11.

``tuser[4]`` is the stripe bit. It is constant over every beat of a stripe
and toggles from one stripe to the next. The engine keeps the bit of the last
stripe it started, and a core reset sets the kept bit to 0. The first stripe
after a core reset must therefore carry 1, the second 0, and so on.

A stripe starts at a beat whose stripe bit differs from the kept bit while the
engine is not inside a stripe. The beat address counter restarts at 0 on that
beat and then wraps at 64. TLAST never resets it. Within a stripe, shard ``n``
occupies beats ``64n`` to ``64n+63``.

The engine pairs descriptors and stripes strictly in order. The ingress port
holds a buffer of two beats behind ``s_axis_tready``. The engine takes no beat
into a stripe until the stripe's descriptor has been solved, so while it waits
the port accepts at most two beats of that stripe and then holds
``s_axis_tready`` low. A completion is owed from the start of its stripe until it
transfers on ``cpl_``, and the engine starts no stripe while four are owed.

Shard checks
------------

The engine checks every accepted beat of an active stripe. These are protocol
errors.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Code
     - Error
     - The failing beat
   * - a
     - an index not in the source set
     - is discarded
   * - b
     - an index already seen in this stripe
     - is discarded
   * - c
     - an index that changes inside a shard
     - is discarded
   * - d
     - TLAST on a beat other than beat 63 of a shard
     - is discarded
   * - e
     - no TLAST on beat 63
     - is discarded
   * - f
     - a stripe bit that toggles before the twelfth shard ends
     - starts the next stripe

After any of these the stripe ends with a protocol-error completion (status
1) and produces no output. After errors a to e the engine discards beats until
the stripe bit changes.

Discard rules
-------------

A stripe ends when the beat that ends it leaves the two-beat port buffer.
After a stripe ends, by success, by a protocol error or as a consumed stripe
of a failed descriptor, the engine accepts and discards from the next cycle
every beat that still carries that stripe's bit, with ``s_axis_tready`` high.
The first beat with the other bit starts the next stripe at beat address 0.
An extra thirteenth shard is therefore discarded without an error, and the
stripe before it keeps its result.

The same rule applies after a core reset. Beats with stripe bit 0 are
discarded until a beat with bit 1 starts a stripe.

A descriptor whose solve failed (status 2, 3, 4 or 5) still owns the next
stripe. The engine accepts that stripe's beats without checking them. The
stripe ends after 768 beats or at a stripe-bit toggle, whichever comes first,
and a toggling beat starts the next stripe. The engine then sends the
descriptor's error completion.

A whole stripe lost upstream cannot be detected with one stripe bit. The
specification, section Limitation, describes how it shifts the pairing.

Output stream
-------------

Only a successful stripe produces output. Its output shards leave back to
back in output-slot order, 64 beats each. An encode sends shards 12, 13, 14
and 15. A rebuild sends its targets in ascending index order. ``tuser[3:0]``
carries the shard index and TLAST marks beat 63. ``tuser[4]`` is the output
stripe bit, 1 for the first output stripe after a core reset and toggled for
each output stripe after it.

Descriptors
===========

.. list-table::
   :header-rows: 1
   :widths: 15 65

   * - Bits
     - Field
   * - 15:0
     - source mask, bit ``i`` set when shard ``i`` is a source
   * - 31:16
     - target mask, bit ``i`` set when shard ``i`` is wanted
   * - 34:32
     - profile, 0 to 7
   * - 35
     - reserved, ignored
   * - 36
     - op, 0 encode, 1 rebuild
   * - 47:37
     - reserved, ignored
   * - 63:48
     - tag, returned in the completion
   * - 127:64
     - reserved, ignored

An encode ignores both masks and uses source mask 0x0FFF and target mask
0xF000. A rebuild is valid only with exactly 12 bits set in the source mask,
1 to 4 bits in the target mask and no bit in both. Any other rebuild fails
with status 2.

The engine holds up to 259 descriptors that the solver has not yet taken,
256 in the descriptor queue, one in its prefetch register and two in the port
buffer. ``desc_ready`` is low while it holds 259, and it can also fall for one
cycle when the prefetch register reloads from the queue.

Completions
===========

The engine sends one completion for each descriptor, in descriptor order.

.. list-table::
   :header-rows: 1
   :widths: 15 65

   * - Bits
     - Field
   * - 15:0
     - tag
   * - 18:16
     - status
   * - 19
     - op
   * - 35:20
     - target mask as used, 0xF000 for an encode and the descriptor's target mask for a rebuild, even an invalid one
   * - 63:36
     - zero

.. list-table::
   :header-rows: 1
   :widths: 10 25 45

   * - Status
     - Name
     - Cause
   * - 0
     - success
     - the outputs were sent
   * - 1
     - protocol error
     - the stripe broke a shard check
   * - 2
     - invalid descriptor
     - bad rebuild masks
   * - 3
     - invalid profile
     - the profile was not valid, or was written during the solve's load
   * - 4
     - singular source set
     - no nonzero pivot, with fewer than four targets
   * - 5
     - unrecoverable
     - no nonzero pivot, with four targets

Statuses 6 and 7 never occur. A success completion is sent after the last beat
of its stripe's output has been transferred on ``m_axis``. An error completion
is sent when its stripe ends, but never ahead of an earlier descriptor's
completion.

Profiles
========

Generator table
---------------

The generator table holds eight profiles of 32 words of 64 bits. Word
``w = 32 x profile + 2 x row + half`` holds half of row ``row``. Word
``2r`` holds columns 0 to 7 of row ``r``, column ``j`` in bits ``8j+7:8j``.
Word ``2r+1`` holds columns 8 to 11 in bits 31:0. The commit check and the
solver ignore its bits 63:32, which the table stores and TABLE reads return.
``G[r][j]`` is the coefficient of data shard ``j`` in shard ``r``.

Commit
------

A commit scans rows 0 to 13 of one profile. The check passes when rows 0 to
11 are the identity, and rows 12 and 13 hold only 0 and 1, six ones each, with
no column set in both. Rows 14 and 15 are not checked.

Each profile has a valid bit, readable in PROFILE_VALID.

- Any table write to the profile clears it, in the core cycle after the write
  reaches the table. The write also cancels the profile's running scan and
  any commit of it that is still queued.
- A core reset clears all eight. The table keeps its contents.
- A commit scan sets it only if the check passes and no write to that profile
  reached the table since the scan started.
- A scan does not clear the bit when it starts.

Commits queue, at most one for each profile, and the queued scans run lowest
profile first. COMMIT bit 8 is high while a commit is queued or its scan
runs, and the valid bit is final when bit 8 falls. On an otherwise idle table
one commit keeps bit 8 high for 33 core cycles and two queued commits for 66.
Host accesses and the solver's loads have the table first, so a scan waits
while they run.

The table is not cleared at power-up. A commit of a profile that was never
written gives an unpredictable valid bit.

Solve
-----

The solver takes descriptors in order and decides the status in this order of
precedence.

#. A rebuild with bad masks gets status 2, with no table read.
#. A profile whose valid bit is clear when the solve starts gets status 3.
#. The solver loads the profile's 32 words. A write to that profile that
   reaches the table no later than the cycle in which the solver receives
   the last word, or a valid bit found clear after the last read, gives
   status 3. A later write leaves the solve, which runs on its loaded copy.
#. The solver classifies the stripe as the specification, section Repair
   solver, describes.
#. A source set with no nonzero pivot gets status 5 when the descriptor names
   four targets, and status 4 otherwise.

Latency
=======

A solve finishes within 256 core cycles of taking its descriptor. The solve
times below count ``clk_core`` cycles from the solver taking the descriptor
to its result. Each host access that the table serves during the solver's
load adds one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 30

   * - Solve
     - Cycles
   * - Encode, a rebuild with only data shards as sources, or the XOR case
     - 57
   * - Gauss-Jordan
     - 220
   * - No nonzero pivot at pivot ``p``, ``p`` from 0 to 11
     - 40 + 19p - p(p-1)/2, at most 194
   * - Bad rebuild masks, or the profile invalid when the solve starts
     - 2
   * - The profile invalid after the load
     - 38

The next table gives the latencies at the stream ports of an idle engine,
with the stripe's first beat offered and ``m_axis_tready`` and ``cpl_ready``
held high. In steady state the solve of the next descriptor runs while the
current stripe streams, so the ingress does not wait for it.

.. list-table::
   :header-rows: 1
   :widths: 60 30

   * - From the cycle that accepts, to the cycle that transfers
     - Cycles
   * - A descriptor, to the third beat of its stripe (the first two wait in the port buffer), in the encode, data-only and XOR cases
     - 61
   * - A descriptor, to the third beat of its stripe, in the Gauss-Jordan case
     - 224
   * - The last beat of a successful stripe, to its completion, with ``n`` output shards
     - 64n + 23, so 87, 151, 215 or 279
   * - A descriptor whose solve fails, to the third beat of its stripe
     - its solve time plus 4

Rebuild source selection
========================

With ``L`` lost shards, ``L`` from 1 to 4, the host chooses the sources in
this order until it has twelve.

#. The surviving data shards, in ascending order.
#. The surviving local parity of each group that lost a data shard.
#. The surviving global parities, 14 then 15.
#. The other surviving local parities.

A local parity whose six data shards are all sources adds nothing and makes
the set singular. The rule never reaches step 4 with fewer than four losses,
and with four losses the sources are the twelve survivors. The reference model
and the testbench use the same rule. The section Recoverability of the test
profiles gives its results.

Registers
=========

The AXI4-Lite port runs on ``clk_ctrl`` with 32-bit data and 12-bit byte
addresses.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 54

   * - Offset
     - Name
     - Access
     - Side
     - Content
   * - 0x000
     - ID
     - RO
     - control
     - 0x4C524331
   * - 0x004
     - STATUS
     - RO
     - control
     - bit 0 set while the core domain is in reset, from the first ``clk_ctrl`` edge after ``rst_core_n`` falls
   * - 0x008
     - PROFILE_VALID
     - RO
     - core
     - bits 7:0, the valid bits of profiles 7 to 0
   * - 0x00C
     - COMMIT
     - RW
     - core
     - write bits 2:0 to queue a commit of that profile. Read bit 8, set while a commit is queued or running, and bits 2:0, the profile of the last COMMIT write
   * - 0x800 to 0xFFF
     - TABLE
     - RW
     - core
     - word ``w`` at 0x800 + 8w (bits 31:0) and 0x804 + 8w (bits 63:32)

Unused bits read as 0. The COMMIT read fields are 0 after a core reset.

Access rules
------------

- The register block serves one access at a time. When a read and a write are
  both waiting, it serves the write first. A write counts as waiting once both
  its address and its data have arrived.
- A write is served once both its address and its data have arrived, in
  either order.
- Address bits 1:0 are ignored.
- Writes to ID and STATUS are ignored and answered OKAY, and so are writes to
  PROFILE_VALID while the core domain is out of reset.
- Addresses 0x010 to 0x7FF are unmapped. They answer SLVERR, and reads return
  0.
- PROFILE_VALID, COMMIT and TABLE are core-side. While the core domain is in
  reset they answer SLVERR, with no effect and read data 0, and so does a
  write to PROFILE_VALID. Section Core reset alone gives the outcome of an
  access that was in flight when the core reset began.
- A TABLE write needs WSTRB 0xF, and a COMMIT write needs WSTRB bit 0.
  Otherwise the write answers SLVERR and has no effect.
- A write to the lower half of a TABLE word (0x800 + 8w) only loads a 32-bit
  staging register and answers OKAY. A write to the upper half (0x804 + 8w)
  writes table word ``w`` with ``{wdata, staging}``. Write the lower half
  first, then the upper half.
- A TABLE read returns the half of the stored word, never the staging
  register.
- The table serves a host access ahead of the solver and the commit scan and
  answers it 3 core cycles after the request reaches it, so a TABLE access
  never waits for a solve or a scan.
- A COMMIT write is answered without waiting for any scan. Section Commit
  gives how commits queue.

Software loads a profile by writing its 32 words, lower half then upper half,
then writes COMMIT, polls COMMIT until bit 8 is clear and reads PROFILE_VALID.

Resets
======

Each reset pin drives a two-stage synchronizer in its own domain, asserted
asynchronously and released synchronously. The domain then uses the
synchronized reset as a synchronous reset. Each domain registers the other
domain's synchronized reset, and either reset clears both ends of the
handshake between them.

Core reset alone
----------------

- Every core register is cleared. The descriptor queue is emptied.
- All eight profile valid bits are cleared. The table keeps its contents, so
  you commit each profile again.
- In-flight stripes, their outputs and owed completions are dropped. An
  output shard in progress stops part-way.
- A running commit scan stops and queued commits are dropped.
- The kept stripe bit becomes 0 and the output stripe bit restarts at 1.
- The control domain answers accesses to core-side registers with SLVERR.
  STATUS bit 0 reads 1.
- An access waiting on the handshake completes with OKAY if the core's
  acknowledge reaches the control domain in the same control cycle as the
  core reset, and with SLVERR and read data 0 otherwise. A table write
  answered SLVERR in this way may still have been written to the table.
- ID and STATUS still answer OKAY. The staging register, which belongs to
  the register block, keeps its value.

Control reset alone
-------------------

- The register block is cleared, the staging register included, and so is
  the core end of the handshake.
- A table or register access that the core has already carried out stays
  done. An access that it has not started is dropped. The access in flight
  gets no response, so the AXI4-Lite master must be reset with the control
  domain.
- A table access that the table has taken still completes there, and the
  core end waits for its answer before it starts the next table access.
- A running commit scan continues, and so do queued commits. The streams,
  descriptors and completions are unaffected.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 35 45

   * - Outputs
     - Low while
   * - ``s_axis_tready``, ``desc_ready``, ``m_axis_tvalid``, ``cpl_valid``
     - the core domain is in reset, from the fall of ``rst_core_n``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``
     - the control domain is in reset, from the fall of ``rst_ctrl_n``

After a reset pin rises, the ready and valid outputs of its domain stay low
until the synchronizer releases. ``desc_ready`` is high no later than the
fourth ``clk_core`` edge after ``rst_core_n`` rises, and the AXI4-Lite ready
outputs no later than the fourth ``clk_ctrl`` edge after ``rst_ctrl_n`` rises.
A transfer presented with its valid held from the first cycle after the pin
rises is taken exactly once, when the ready rises. STATUS bit 0 clears no
later than the fourth ``clk_ctrl`` edge after ``rst_core_n`` rises.

Minimum length
--------------

Either reset must be held low for at least 16 ``clk_core`` cycles, which is 8
``clk_ctrl`` cycles or 16 ns, alone or together with the other. That covers
its own synchronizer, the other domain's registered view of it and one full
handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Core reset
     - Control reset
   * - Own synchronizer, 2 cycles
     - 2 ns
     - 4 ns
   * - Other domain's register, 1 cycle
     - 2 ns
     - 1 ns
   * - Four-phase handshake, 4 control cycles
     - 8 ns
     - 8 ns
   * - Total
     - 12 ns
     - 13 ns

The partitions take the core reset through one register at the top's edge and
one at their own, and clear in the cycle after, well inside the same 16 ns.
Section Partition reset gives what the partition does.

Collisions
==========

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free. Collisions inside the
partition are in section Partition collisions.

Profiles and registers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A table write to profile ``p`` and a solve of ``p``
     - A write that reaches the table before the solve starts clears the valid bit, and the solve gets status 3 unless a commit has set the bit again. A write that reaches the table from the solve's start up to the cycle in which the solver receives the last word gives status 3. A later write leaves the solve, which runs on its loaded copy, and its stripe succeeds on the old rows. Later descriptors get status 3 until a commit.
   * - A table write to profile ``p`` during a commit scan of ``p``
     - The scan is cancelled and the valid bit stays clear. Only a later commit can set the bit.
   * - A table write to profile ``p`` while a commit of ``p`` is queued
     - The commit is cancelled and the valid bit stays clear.
   * - A table write to another profile during a commit scan
     - No effect on the scan.
   * - A COMMIT write while a scan runs
     - It is answered at once and its commit is queued. A COMMIT of a profile already queued adds nothing. A COMMIT of the profile being scanned queues one more scan of it.
   * - A host access, a commit scan read and a solve read of the table in one cycle
     - The table serves the host access first, then the solver's read, then the scan's read. A read that loses is served in a later cycle. Each requester sees the outcomes above.
   * - An AXI4-Lite read and write of one address presented in the same cycle
     - The write is served first, so the read returns the new value. For the lower half of a TABLE word the read returns the stored half, which that write does not change.
   * - A read taken in an earlier control cycle than the last channel of a write of the same address
     - The read is served first and returns the old value if the block is free. Otherwise the order is free.
   * - An access to a core-side register while the core is in reset
     - SLVERR, with no effect. An access already waiting on the handshake when the reset begins ends as section Core reset alone gives.

Queues
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Descriptor push and pop at full
     - ``desc_ready`` is low, so no push happens. It rises three cycles after the solver takes a descriptor.
   * - Descriptor push and pop at empty
     - The pop does nothing. The pushed descriptor reaches the solver in a later cycle, never in the cycle of its push.
   * - A stripe that would start while four completions are owed
     - The port takes at most two of its beats and then holds ``s_axis_tready`` low until an owed completion transfers on ``cpl_``.
   * - A fill beat for a bank that is still draining
     - The beat waits at the head of the lane FIFO until ``drain_last`` frees the bank. The FIFO fills, the credits run out and the ingress waits.

Test data
=========

Data shards
-----------

The data bytes of a stripe come from its 32-bit seed ``s``. For shard ``i``
(0 to 11) and byte offset ``o`` (0 to 4095), with all arithmetic modulo 2^32::

    x = s ^ (i * 0x01000193) ^ (o * 0x9E3779B1)
    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)
    byte = x & 0xFF

Parity shard ``r`` (12 to 15) byte ``o`` is the sum over ``j`` of
``G[r][j] * data_j[o]`` in GF(2^8) with the polynomial 0x11D. The signature of
an output shard is the CRC-32 of IEEE 802.3, as computed by Python's
``zlib.crc32``, over its 4096 bytes.

Case files
----------

The case files in ``tests/cases`` are ``$readmemh`` images of 32-bit words
with ``//`` comment lines. ``model/gen_cases.py`` writes them from the
reference model, and ``python3 model/gen_cases.py --check`` fails when a
committed file differs. Each file is a stream of records.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Record
     - First word
     - Words that follow
   * - PROFILE ``p``
     - 0x5000000p
     - 64 words, table words 0 to 31 of the profile, each as lower half then upper half
   * - COMMIT ``p``
     - 0x4300000p
     - 1 word, the expected valid bit after the scan, 0 or 1
   * - STRIPE
     - 0x44000000
     - 4 words of descriptor (bits 31:0 first), 1 word of seed, 2 words of expected completion (bits 31:0 first), 1 word ``n``, the number of output shards (0 for a failed stripe), then ``n`` CRC-32 words in output order
   * - END
     - 0x45000000
     - none

For each STRIPE record the testbench sends the twelve source shards, data
shards from the formula and parity shards encoded from the profile. For a
stripe expected to fail before it streams, the engine consumes 768 beats
without checking them, so any twelve shards serve.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - File
     - Contents
     - Stripes
   * - basic.mem
     - profiles 0 and 1, encodes and rebuilds of every kind, all successful
     - 10
   * - workload.mem
     - profile 0, 6 encodes, then 6 rebuilds in the XOR and Gauss-Jordan cases
     - 12
   * - profiles.mem
     - malformed profiles 2 to 5, never-committed profile 6, a profile written since its commit, each against good stripes
     - 9
   * - descriptors.mem
     - invalid rebuild masks, each followed by a good stripe, ignored masks and reserved bits
     - 14
   * - rebuild_1.mem to rebuild_3.mem
     - every one-, two- and three-loss pattern of profile 0 under the selection rule
     - 16, 120, 560
   * - rebuild_4.mem
     - 49 recoverable and 42 unrecoverable four-loss patterns of profile 0, and 7 singular source sets
     - 98

Profile 1 in basic.mem and profiles.mem has bits 63:32 of its odd words set,
which the engine must ignore. Two stripes carry every reserved descriptor
bit set.

Recoverability of the test profiles
===================================

Test profiles
-------------

Profile 0 has local groups {0..5} and {6..11}. Its global rows are
``G[14][j] = 2^j`` and ``G[15][j] = 2^(2j)`` in GF(2^8).

Profile 1 has local groups of the even and the odd data shards. Its global
rows are a Cauchy matrix, ``G[14+i][j] = 1 / (x_i + y_j)`` with ``x = 0, 1``
and ``y_j = j + 2``.

Profile 2, as profiles.mem loads it last, has groups {0, 1, 2, 6, 7, 8} and
{3, 4, 5, 9, 10, 11} and the Cauchy rows with ``x = 2, 3`` and ``y_j = j + 4``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 60

   * - Profile
     - Row
     - Columns 0 to 11 (hex)
   * - 0
     - 14
     - 01 02 04 08 10 20 40 80 1d 3a 74 e8
   * - 0
     - 15
     - 01 04 10 40 1d 74 cd 13 4c 2d b4 ea
   * - 1
     - 14
     - 8e f4 47 a7 7a ba ad 9d dd 98 3d aa
   * - 1
     - 15
     - f4 8e a7 47 ba 7a 9d ad 98 dd aa 3d
   * - 2
     - 14
     - 7a ba 47 a7 dd 98 ad 9d 5d 96 3d aa
   * - 2
     - 15
     - ba 7a a7 47 98 dd 9d ad 96 5d aa 3d

Results
-------

These figures come from ``python3 model/gen_cases.py --summary``, which
applies the selection rule to every loss pattern and runs the reference
solver. Profiles 0 and 1 give the same counts.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 16 14

   * - Lost
     - Patterns
     - Recovered
     - Data only
     - XOR
     - Gauss-Jordan
     - Unrecoverable
   * - 1
     - 16
     - 16
     - 4
     - 12
     - 0
     - 0
   * - 2
     - 120
     - 120
     - 6
     - 0
     - 114
     - 0
   * - 3
     - 560
     - 560
     - 4
     - 0
     - 556
     - 0
   * - 4
     - 1,820
     - 1,568
     - 1
     - 0
     - 1,567
     - 252

Every one-, two- and three-loss pattern is recovered. A four-loss pattern is
unrecoverable exactly when it fails this count. For each local group, take
the number of its seven shards (six data shards and the parity) that are lost,
less one, where that is positive. Add the number of lost global parities. The
pattern is recoverable when the sum is at most 2. No code with this structure
can recover a pattern that fails the count, so both profiles recover every
pattern that any such code can.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Unrecoverable four-loss patterns
     - Count
   * - Four shards of one group's seven
     - 70
   * - Three shards of one group's seven and one global parity
     - 140
   * - Two shards of one group's seven and both global parities
     - 42
   * - Total
     - 252
