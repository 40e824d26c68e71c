Bekasi-AEQ interface
====================

This note gives what is seen at the ports and registers of ``aeq_top`` and
``aeq_lane``. The arithmetic and the pipeline timing behind these ports are in
the specification (sections "Arithmetic" and "Pipeline"). All fields are two's
complement unless a table says unsigned.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south, west end
     - sampling clock, 1.0625 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smp_data``
     - in
     - 192
     - clk_core
     - south
     - input beat, bits 48k+47..48k for lane k
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - south, centre
     - the beat is valid
   * - ``sym_data``
     - out
     - 128
     - clk_core
     - north
     - output beat, bits 32k+31..32k from lane k
   * - ``sym_valid``
     - out
     - 1
     - clk_core
     - north, centre
     - the output beat is valid
   * - ``clk_ring``
     - in
     - 1
     -
     - west
     - control ring clock, 100 MHz, asynchronous to clk_core
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - clk_ring
     - west
     - ring words from the host
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - clk_ring
     - west
     - ring words to the host
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 bypasses the dividers at the hub and in every lane (every gate passes clk_core)
   * - ``scan_en``
     - in
     - 1
     - shift
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - clk_core or clk_ring
     - west
     - scan chains, lane k on bits 6k+5..6k, the top's own on 31..24; bits 6k+5 and 31 shift on clk_ring, the rest on clk_core

``smp_valid`` has no ready: a valid beat is always taken, except while the
core is in reset, when ``smp_valid`` is ignored. ``sym_data`` carries a result
for every beat, valid or not, and ``sym_valid`` marks the valid ones.

Lane ports
----------

``TAPS`` is the number of taps per polarization (package ``aeq_pkg``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     - the lane's two clock pins, from the top
   * - ``div_phase``
     - in
     - 2
     - clk_core
     - the hub's divider count, two clk_core edges ahead
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, synchronous, active low
   * - ``rst_ring_n``
     - in
     - 1
     - clk_ring
     - ring reset, synchronous, active low
   * - ``smp_data``, ``smp_valid``
     - in
     - 48, 1
     - clk_core
     - the lane's input beat
   * - ``sym_data``, ``sym_valid``
     - out
     - 32, 1
     - clk_core
     - the lane's output beat
   * - ``tap_data``
     - in
     - 32·TAPS
     - the lane's clk_div2
     - broadcast taps
   * - ``grad_data``
     - out
     - 56·TAPS
     - the lane's clk_div2
     - gradient pair sums, 14 bits each
   * - ``mtx_data``
     - in
     - 64
     - the lane's clk_div4
     - broadcast matrix W
   * - ``npca_data``, ``npca_valid``
     - out
     - 72, 1
     - the lane's clk_div4
     - E_mid and E_out of one symbol
   * - ``cap_smp_data``, ``cap_smp_valid``
     - out
     - 48, 1
     - clk_core
     - registered copy of the input beat
   * - ``cap_sym_data``, ``cap_sym_valid``
     - out
     - 32, 1
     - clk_core
     - registered copy of the output beat
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - clk_ring
     - ring words from the west
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - clk_ring
     - ring words to the east
   * - ``lane_id``
     - in
     - 2
     - static
     - lane number, ring node ``lane_id`` + 1
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, shift
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - clk_core or clk_ring
     - the lane's chains, bits 4..0 on clk_core and bit 5 on clk_ring

The lane makes clk_div2 and clk_div4 itself, at its clock root, from its
clk_core pin. Three clock gates of the hub's cell take clk_core from the pin.
The clk_core gate is enabled by a flop that holds 1, and the divided gates
from a two-bit count at the root, decoded as in the hub, which loads from
``div_phase`` through one register on the lane's clk_core tree. Outputs on the lane's clk_div2 or clk_div4
change only on that clock's rising edges, and inputs on them are sampled
only on those edges. In test_mode all three gates pass clk_core.

``div_phase`` holds, during the clk_core cycle after edge t, the value that
the hub's divider count holds after edge t + 2. Its two register stages in
the lane use up that lead, so the lane's clk_div2 gate is enabled exactly
while the hub's count is odd, and its clk_div4 gate exactly while the count
stands at 3, as the hub's gates are. The top drives ``div_phase`` from a
register on its clk_core tree, and the lane takes it into one register on
its clk_core tree (``phase_capture``), with wire only between them.

The lane's clock root has no reset, and ``rst_core_n`` does not affect it.
``div_phase`` keeps counting through a core reset, and its clear in the reset
runs two edges ahead of the divider's, so once the lane's gates pass the
hub's pulses they keep doing so through every core reset. After power-up the lane's gate enables are unknown until two clk_core edges after
the first clear of the top's lead count. It comes during the first core reset,
at the latest on the third clk_core edge after the top's reset synchronizer
releases (specification, section "Clocks and resets").
``div_phase`` carries no transfer and has no valid.

The lane's two resets are registered synchronous resets made in the top. The
lane takes ``rst_core_n`` into its clk_div2 and clk_div4 logic through one
register on each of those clocks.

Sample and symbol formats
-------------------------

A sample is 12 bits, ``{Q[5:0], I[5:0]}``, each a signed code of 1/32. A lane's
input beat holds two T/2 samples of each polarization. Sample 2n is the earlier.

.. list-table::
   :header-rows: 1

   * - lane bits
     - content
   * - 11..0
     - X, sample 2n
   * - 23..12
     - X, sample 2n+1
   * - 35..24
     - Y, sample 2n
   * - 47..36
     - Y, sample 2n+1

A symbol is 16 bits per polarization, ``{Q[7:0], I[7:0]}``, each a signed code
of 1/64. A lane's output beat is ``{Y[15:0], X[15:0]}``.

Each lane carries a time-contiguous T/2 stream of its own. The lane's filter
history holds only its own samples, so the first two symbols after a gap in the
stream (a change of source, not a beat with ``smp_valid`` low) are a filter
transient. Beats with ``smp_valid`` low do not enter the history.

Internal buses
--------------

.. list-table::
   :header-rows: 1

   * - bus
     - layout
   * - ``tap_data``
     - tap i (0 to TAPS−1), polarization p (0 = X, 1 = Y) at bits 32i+16p+15..32i+16p, as ``{Q[7:0], I[7:0]}``, codes of 1/64
   * - ``grad_data``
     - term j = 4i + 2p + c (c = 0 for I, 1 for Q) at bits 14j+13..14j, codes of 1/1024
   * - ``mtx_data``
     - ``w_xx`` 15..0, ``w_xy`` 31..16, ``w_yx`` 47..32, ``w_yy`` 63..48, each ``{Q[7:0], I[7:0]}``, codes of 1/64
   * - ``npca_data``
     - E_mid X I 9..0, X Q 19..10, Y I 29..20, Y Q 39..30 (codes of 1/128), E_out 71..40 as an output beat

Control ring
------------

The ring is a chain of five nodes on clk_ring: ``ring_in`` enters node 0 in
the top, then lanes 0 to 3 (nodes 1 to 4) in order, and the ring returns from
lane 3 to ``ring_out`` on the west edge. A frame is two words on consecutive
cycles with ``ring_*_valid`` high, a header and then a data word.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15..14
     - type: 0 read request, 1 write request, 2 response, 3 error response
   * - 13..11
     - node, 0 to 4
   * - 10..8
     - reserved, 0
   * - 7..0
     - register address

A node passes on every frame that is not a request to itself, delayed by one
clk_ring cycle a word. A request to itself is taken off the ring and answered
by one response frame with the same node and address. The data word of a
response holds the read data, or for a write the data word of the request as
sent, even where the register stores another value (a clamped
``LAMBDA_SHIFT`` or ``UPDATE_INTERVAL``, or unused bits). An error response
has data 0.

The host keeps at most one request on the ring and waits for its response
before it sends the next. While a request is on the ring, the host sends
nothing else. A request to a node that does not exist comes back unchanged.
A frame that no node takes leaves ``ring_out`` six clk_ring cycles after it
entered ``ring_in``. A node answers within 40 clk_ring cycles.

A request gets an error response, and has no effect, when:

- its header reaches the node during a core reset, or less than three
  clk_ring cycles after the release edge D. A header that reaches the node
  more than five cycles after D is executed, and in between either can
  happen,
- the address is not in the node's map, or is read-only and written,
- it reads the capture buffer while capture is not frozen.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
synchronously inside the block. Each is taken into the other domain through a
two-flop synchronizer, so the other side sees it two or three of its cycles
late.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core reset alone
     - Clears the datapath, loads the reset values of taps, W and P, loads the
       configuration defaults, clears capture and snapshot pointers, holds
       ``sym_valid`` low from the third clk_core edge after ``rst_core_n``
       falls and ignores ``smp_valid``. SRAM contents are kept. An SRAM can
       still be written on the first clk_core edge after ``rst_core_n``
       falls, and never from the second. The ring keeps
       running and answers every request to a node's core side with an error
       response.
   * - ring reset alone
     - Aborts the frame in flight and clears every ring node. The datapath,
       the adaptation and the configuration keep running. ``ring_out_valid``
       is low from the second clk_ring edge after ``rst_ring_n`` falls to the
       end of the reset. Words of the frame in flight can leave before it.
       The reset ends on the third clk_ring edge
       after ``rst_ring_n`` rises, and the ring takes words from the fourth
       edge on. Words before it are dropped.
   * - both
     - Both of the above.

A core request whose handshake has reached the core side before the ring
reset is seen there completes its effect. Any other pending request is
dropped. No request is executed twice, and none is replayed after either
reset. A request cut by a core reset is answered with an error but may have
acted. A snapshot can then be left in part, and its two time stamps differ.

Core-side release: the logic leaves reset on the 19th clk_core edge after
``rst_core_n`` rises, which is a rising edge of clk_div4 (specification,
section "Clocks and resets").
The first beat taken is the one sampled at the next clk_core edge.

Registers of node 0 (top)
-------------------------

All registers are 16 bits and live on the core side. Unused bits read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``BLOCK_ID``
     - RO
     - 0xAE00 + TAPS
     - bits 15..4 = 0xAE0, bits 3..0 = TAPS
   * - 0x01
     - ``COMMAND``
     - WO
     - 0
     - bit 0 take snapshot, bit 1 restore snapshot ``SNAPSHOT_INDEX``, bit 2 acquire; reads 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bits 1..0 lock state (0 acquire, 1 locked, 2 lost), bit 2 capture frozen, bits 15..8 loss-of-lock count, modulo 256. Both fields change on the clk_core edge after the clk_div4 edge that writes them
   * - 0x03
     - ``MU_SHIFT``
     - RW
     - 10
     - bits 3..0, step μ = 2^−MU_SHIFT
   * - 0x04
     - ``LAMBDA_SHIFT``
     - RW
     - 3
     - bits 3..0, k with λ = 1 − 2^−k; a write of 0 stores 1
   * - 0x05
     - ``UPDATE_INTERVAL``
     - RW
     - 8
     - bits 3..0, U in clk_div4 cycles; a write below 8 stores 8
   * - 0x06
     - ``LOCK_THRESHOLD``
     - RW
     - 24
     - limit on abs(a − b) + abs(c − d) of the lock judgement, unsigned, in E_out codes of 1/64 (specification, section "Arithmetic")
   * - 0x07
     - ``CAPTURE_CONTROL``
     - RW
     - 0
     - bit 0 freeze
   * - 0x08
     - ``CAPTURE_POINTER``
     - RO
     - 0
     - bits 7..0, address of the next capture write (the oldest word once frozen)
   * - 0x09
     - ``CAPTURE_ADDRESS``
     - RW
     - 0
     - bits 7..0, capture word read by ``CAPTURE_DATA``
   * - 0x0A
     - ``SNAPSHOT_POINTER``
     - RO
     - 0
     - bits 5..0, index of the next snapshot
   * - 0x0B
     - ``SNAPSHOT_INDEX``
     - RW
     - 0
     - bits 5..0, snapshot read by the snapshot data registers and loaded by a restore
   * - 0x10 to 0x27
     - ``CAPTURE_DATA``
     - RO
     - 
     - word i = bits 16i+15..16i of the capture word
   * - 0x30 to 0x3F
     - ``TAP_SNAPSHOT``
     - RO
     - 
     - word i = bits 16i+15..16i of the tap snapshot
   * - 0x40 to 0x47
     - ``MATRIX_SNAPSHOT``
     - RO
     - 
     - words 0 to 3: W of the snapshot; words 4 and 5: its time stamp; 6 and 7 read 0
   * - 0x50 to 0x5D
     - ``TAP_VALUE``
     - RO
     - reset taps
     - word 2i+p = broadcast tap i of polarization p, ``{Q, I}``; words past 2·TAPS−1 are not mapped
   * - 0x60 to 0x63
     - ``MATRIX_VALUE``
     - RO
     - identity
     - broadcast ``w_xx``, ``w_xy``, ``w_yx``, ``w_yy``, ``{Q, I}``

A write to ``COMMAND`` with several bits set acts on restore first, then
acquire, then snapshot. Configuration changes take effect before the write's
response leaves node 0.

Registers of nodes 1 to 4 (lanes)
---------------------------------

They live on the core side, as node 0's do.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``LANE_ID``
     - RO
     - 0xA100 + ``lane_id``
     - bits 15..2 fixed, bits 1..0 = ``lane_id``
   * - 0x01
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - valid beats taken, modulo 2^16, counted one edge after the input register
   * - 0x02
     - ``SATURATION_COUNT``
     - RO
     - 0
     - valid output beats in which a component saturated, modulo 2^16, counted one edge after ``sym_data``

Capture buffer
--------------

While capture is not frozen, each clk_core cycle out of reset writes one
384-bit word at ``CAPTURE_POINTER`` and advances the pointer modulo 256.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 191..0
     - input beat (the lanes' ``cap_smp_data``, lane k at 48k+47..48k)
   * - 319..192
     - output beat (the lanes' ``cap_sym_data``)
   * - 320
     - input beat valid
   * - 321
     - output beat valid
   * - 323..322
     - lock state after edge T+1
   * - 351..324
     - 0
   * - 383..352
     - time stamp T, modulo 2^32

The word with time stamp T holds the input beat sampled at the port on the
T-th clk_core edge after the release edge, and the output beat that stood on
``sym_data`` after that same edge. Its output beat is therefore the result of
the input beat of the word with stamp T − 5. The first word after a core reset
has stamp 1 and address 0. Freezing stops the
writes from the cycle after the write of ``CAPTURE_CONTROL`` reaches the core
side. The newest word kept has time stamp F − 3, where F is the clk_core edge
on which the write acts. The words that record the last two clk_core edges
before a core reset are not written. Reading ``CAPTURE_DATA`` while not frozen gives an error response, so
a capture write and a ring read never meet on the capture SRAMs.

Snapshots
---------

A snapshot writes the broadcast taps into the tap snapshot SRAM at
``SNAPSHOT_POINTER`` and W into the matrix snapshot SRAM at twice that index,
with the time stamp in the word after it, and advances the pointer modulo 64.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - tap snapshot, bits 32·TAPS−1..0
     - taps as on ``tap_data``
   * - tap snapshot, bits 223..32·TAPS
     - 0
   * - tap snapshot, bits 255..224
     - time stamp
   * - matrix snapshot, word 2k
     - W as on ``mtx_data``
   * - matrix snapshot, word 2k+1
     - bits 31..0 time stamp, bits 63..32 zero

The time stamp T counts clk_core edges from the release edge, as in the
capture buffer, and is the same in both SRAMs. Node 0 acts on the ``COMMAND``
write on edge T + 1, and ``SNAPSHOT_POINTER`` advances there. The tap
snapshot stores ``tap_data`` as it stands before the first clk_div2 edge after
T + 1, and the matrix snapshot stores ``mtx_data`` as it stands before the
first clk_div4 edge after T + 1. A snapshot in the same command as a restore
stores the restored taps and W.

A restore loads the taps and W of snapshot ``SNAPSHOT_INDEX``, sets P = δ·I,
drops the tap and matrix updates in flight and enters the acquire state. It
acts on the clk_div4 edge that loads W, which also drops an update that would
start on it.

Each snapshot SRAM has one port, shared in this priority: restore read, then
snapshot write, then ring read. A lower request waits for the port, so every
request completes, and a ring read that waits behind a snapshot write of the
same index returns the new word. The outcome of a restore and a snapshot of
the same index in one command is the old word, because restore acts first.

Scan chains
-----------

Every flop of both levels is a mux-D scan flop on a chain, except the four
flops of the top's two reset synchronizers. The chains shift while
``test_mode`` and ``scan_en`` are 1, at up to 100 MHz. A clk_core chain also
holds the flops of clk_div2 and clk_div4, which ``test_mode`` turns into
copies of clk_core. Chain j of lane k is on the lane's ``scan_in[j]`` and
``scan_out[j]`` and reaches the top's pins 6k+j through buffers only, so it
keeps its length there.

.. list-table:: Chains by level
   :header-rows: 1

   * - level
     - chains
     - clk_core chains
     - clk_ring chains
     - scan flops
   * - ``aeq_lane``
     - 6
     - 0 to 4, 2,039 flops
     - 5, 78 flops
     - 2,117
   * - ``aeq_top``, own logic
     - 8
     - 24 to 30, 2,316 flops
     - 31, 96 flops
     - 2,412
   * - ``aeq_top`` with its four lanes
     - 32
     - 27 chains, 10,472 flops
     - 5, 11, 17, 23 and 31, 408 flops
     - 10,880

.. list-table:: Chains at the pins of ``aeq_top``
   :header-rows: 1

   * - pins
     - chain
     - clock
     - flops
     - inverts
   * - 6k, k = 0 to 3
     - lane k, chain 0
     - clk_core
     - 407
     - yes
   * - 6k+1 to 6k+4
     - lane k, chains 1 to 4
     - clk_core
     - 408 each
     - no
   * - 6k+5
     - lane k, chain 5
     - clk_ring
     - 78
     - no
   * - 24
     - top
     - clk_core
     - 330
     - no
   * - 25 to 30
     - top
     - clk_core
     - 331 each
     - yes
   * - 31
     - top
     - clk_ring
     - 96
     - no

An inverting chain returns on ``scan_out`` the complement of what entered
``scan_in``. In each level the clk_core chain that holds the root registers
(at the top the hub's divider counter and block clock enable, in a lane its
two-bit count and ``u_core_enable``) passes a lock-up latch,
``scan_lockup_N`` for the chain on the level's scan pin N, between them and
the chain's last flop. The latch is open while clk_core is low, adds no
shift stage and does not invert. The chains are stitched by location after
placement, so the lengths and polarities above are those of the sixth
attempt's final netlists, as the scan shift simulation measured them, and
can change with a new placement. Those netlists predate the lane clocks, so
the lane's chains of the new build also hold the clock root's registers and
will differ.
