Gingham-EQ interface specification
==================================

Gingham-EQ has one clock, ``clk``, and every port is synchronous to it.
Every input is registered next to its pin and every output is driven
straight from a register. The block takes one symbol per clock on the
west edge, returns one soft symbol per clock on the east edge and is
configured through two 32-bit packet streams on the north edge. The
parameter ``TAPS`` (2 to 4) sets the number of T/2-spaced tap positions.
It is 2 in the two-tap block and 3 in the derivative
``gingham_eq_taps3``, added in release 2.0, which has the same ports and
messages. A figure that depends on ``TAPS`` is given as a formula with
its values at ``TAPS`` = 2 and 3.

Cycle numbering
---------------

Edge *c* is the rising edge of ``clk`` that ends cycle *c*. A register
holds during cycle *c* the value that it loaded at edge *c* - 1, and an
input applied during cycle *c* is sampled at edge *c*. "Low from edge *c*
on" means that the register loads 0 at edge *c*, so it is low during cycle
*c* + 1 and after.

Ports
-----

Input and output delays count from the mean clock arrival at the
registers, and minimum delays are 0. Inputs are driven by
BUFx4_ASAP7_75t_R and ``clk`` by BUFx8_ASAP7_75t_R. Outputs load 4 fF on
the west, east and south edges and 10 fF on the north edge. In the scan
shift mode every port has a budget of 4.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 16 40

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Description
   * - ``clk``
     - in
     - 1
     - south, center
     - 1.0 ns period
     - Core clock. 10 ns in the scan shift mode.
   * - ``rst_n``
     - in
     - 1
     - north
     - 550 ps input
     - Synchronous reset, active low.
   * - ``in_valid``
     - in
     - 1
     - west
     - 400 ps input
     - ``in_data`` holds a symbol.
   * - ``in_data``
     - in
     - 64
     - west
     - 400 ps input
     - Two samples of four rails, see `Sample format`_.
   * - ``out_valid``
     - out
     - 1
     - east
     - 450 ps output
     - ``out_data`` holds a soft symbol.
   * - ``out_data``
     - out
     - 32
     - east
     - 450 ps output
     - Soft symbol, see `Output format`_.
   * - ``cfg_in_valid``
     - in
     - 1
     - north
     - 550 ps input
     - Request word valid.
   * - ``cfg_in_data``
     - in
     - 32
     - north
     - 550 ps input
     - Request word.
   * - ``cfg_in_last``
     - in
     - 1
     - north
     - 550 ps input
     - Last word of a request packet.
   * - ``cfg_in_ready``
     - out
     - 1
     - north
     - 550 ps output
     - The block takes a request word.
   * - ``cfg_out_valid``
     - out
     - 1
     - north
     - 550 ps output
     - Response word valid.
   * - ``cfg_out_data``
     - out
     - 32
     - north
     - 550 ps output
     - Response word.
   * - ``cfg_out_last``
     - out
     - 1
     - north
     - 550 ps output
     - Last word of a response packet.
   * - ``cfg_out_ready``
     - in
     - 1
     - north
     - 550 ps input
     - The receiver takes a response word.
   * - ``scan_en``
     - in
     - 1
     - south, west of ``clk``
     - 500 ps input
     - Scan shift enable and test enable of every clock gate. Hold it at
       0 in the functional mode and at 1 in the scan shift mode.
   * - ``scan_in``
     - in
     - 8
     - south, west of ``clk``
     - 500 ps input
     - Scan chain inputs. Unconnected in the RTL.
   * - ``scan_out``
     - out
     - 8
     - south, west of ``clk``
     - 500 ps output
     - Scan chain outputs. Tied to 0 in the RTL until the chains are
       stitched.

Sample format
-------------

``in_data`` carries one symbol as two T/2 samples of the four rails. Each
field is 8-bit two's complement, and ``in_data[8*(4*s+r) +: 8]`` is sample
*s* of rail *r*.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Sample
     - XI
     - XQ
     - YI
     - YQ
   * - 0 (even, earlier)
     - [7:0]
     - [15:8]
     - [23:16]
     - [31:24]
   * - 1 (odd, half a symbol later)
     - [39:32]
     - [47:40]
     - [55:48]
     - [63:56]

The reset taps take the symbol from sample 0, so the front end must place
the symbol instant in sample 0. A clean DP-16QAM input has every rail of
sample 0 at one of the nominal levels -48, -16, +16 and +48. The block
accepts a symbol at every edge at which ``in_valid`` is high, and a cycle
with ``in_valid`` low is a bubble that carries no symbol.

Output format
-------------

``out_data`` is the soft output of the filter, ``{YQ, YI, XQ, XI}`` with 8
bits each in two's complement (XI in [7:0]). When the equalizer and the
carrier loop are locked, each rail sits near one of the constellation
levels -96, -32, +32 and +96, and the slicer decides at -64, 0 and +64.
``out_data`` is undefined while ``out_valid`` is low.

Every symbol accepted at edge *k* appears on ``out_data`` during cycle
*k* + 10 with ``out_valid`` high, for every ``TAPS``. Symbols keep their
order, and each accepted symbol gives exactly one output, so bubbles at
the input appear as the same bubbles at the output.

The carrier loop closes through ten registers. A phase error in the
symbol accepted at edge *k* first corrects the phase of the symbol
accepted at edge *k* + 10, so with continuous input the output shows the
correction 10 clocks after the first output that shows the error.

Configuration stream
--------------------

Requests arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``. A
word transfers at edge *c* when valid and ready are both high during
cycle *c*. While ``cfg_in_ready`` is low the sender may change or
withdraw the word that it offers, and only a word taken with valid and
ready high counts. A packet is one header word followed by its data words, and
``last`` is high on its final word. The sender can hold
``cfg_in_valid`` low between the words of a packet for any number of
cycles, since there is no time-out. While ``cfg_out_valid`` is high and
``cfg_out_ready`` is low, ``cfg_out_data`` and ``cfg_out_last`` hold their
value, and ``cfg_out_valid`` never drops before its word is taken except
by a reset. After the last word of a response is taken, ``cfg_out_data``
and ``cfg_out_last`` keep that word while ``cfg_out_valid`` is low, until
the next response loads its header or a reset intervenes.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - opcode
     - Message, see `Messages`_.
   * - [23:16]
     - index
     - Free tag. It is copied into the response header and has no other
       effect.
   * - [15:0]
     - count
     - Number of data words that follow the header.

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 17 17 36

   * - Opcode
     - Message
     - Request data words
     - Response data words
     - Action
   * - 0x01
     - WRITE_CONTROL
     - 1
     - none
     - Loads the control register.
   * - 0x02
     - PRELOAD_TAPS
     - 16*TAPS (32 at 2, 48 at 3)
     - none
     - Loads every active tap, discards the adaptation in progress and
       restarts capture.
   * - 0x03
     - WRITE_FREQ
     - 1
     - none
     - Loads ``freq[41:10]`` and clears ``freq[9:0]``, see `Carrier
       estimate`_.
   * - 0x10
     - READ_TAPS
     - 0
     - 16*TAPS (32 at 2, 48 at 3)
     - Returns the active taps.
   * - 0x11
     - READ_OFFSET
     - 0
     - 2
     - Returns ``freq`` and the upper half of ``theta``.
   * - 0x12
     - READ_STATUS
     - 0
     - 3
     - Returns the update count, the adaptation status and the control
       register.

Control register
~~~~~~~~~~~~~~~~

WRITE_CONTROL carries the control register in its data word. Bits not
listed are ignored on a write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - Bits
     - Field
     - Range
     - Reset
     - Meaning
   * - [0]
     - ``freeze_taps``
     - 0, 1
     - 0
     - Stops capture, walk and commit, and holds the active taps.
   * - [1]
     - ``freeze_loop``
     - 0, 1
     - 0
     - Holds ``freq`` against the loop. ``theta`` keeps advancing by
       the held ``freq``. WRITE_FREQ still loads ``freq``.
   * - [11:8]
     - ``kp``
     - 0 to 15
     - 9
     - Proportional gain shift of the carrier loop.
   * - [20:16]
     - ``ki``
     - 0 to 31
     - 11
     - Integral gain shift of the carrier loop.
   * - [28:24]
     - ``mu``
     - 0 to 31
     - 14
     - Step-size shift of the tap update.

The control register reads back as 0x0E0B0900 after reset. The useful
ranges of ``kp``, ``ki`` and ``mu`` are derived in the Gingham-EQ
specification, sections Carrier loop gains and Step size.

Taps
~~~~

Tap *j* = 16*k* + 4*o* + *i* is the weight from input rail *i* to output
rail *o* at position *k*. Rails are numbered 0 XI, 1 XQ, 2 YI and 3 YQ.
Position *k* multiplies T/2 sample 2*n* + 1 - *k* for output symbol *n*,
so position 0 takes sample 1 of the same symbol, position 1 its sample 0,
and positions 2 and 3 samples 1 and 0 of the previous symbol. A tap is 12
bits in two's complement with 1.0 at 512. After reset the taps at
*j* = 16, 21, 26 and 31 (position 1, *o* = *i*) are 1024 (2.0) and every
other tap is 0, for every ``TAPS``.

Tap *j* travels in the (*j* + 1)-th word after the header, in
PRELOAD_TAPS and READ_TAPS alike (data word 1 + *j* in `Responses`_). A
preload word carries the tap in bits [11:0], and bits [31:12] are
ignored. A read-back word returns it sign-extended to 32 bits. The words
run over the positions in order, with *o* as the major and *i* as the
minor index within a position.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Position
     - Taps *j*
     - Present at ``TAPS``
   * - 0, sample 1 of the same symbol
     - 0 to 15
     - 2, 3 and 4
   * - 1, sample 0 of the same symbol
     - 16 to 31
     - 2, 3 and 4
   * - 2, sample 1 of the previous symbol
     - 32 to 47
     - 3 and 4
   * - 3, sample 0 of the previous symbol
     - 48 to 63
     - 4

Carrier estimate
~~~~~~~~~~~~~~~~

``theta`` is the carrier phase, 32 bits with one turn at 2^32, and it
wraps. ``freq`` is the frequency estimate, 42 bits in two's complement in
units of 2^-10 of a ``theta`` unit per symbol, and it saturates. Its upper
32 bits ``freq[41:10]`` are added to ``theta`` on every accepted symbol,
so a positive ``freq`` removes a carrier that turns from I towards Q. At
1 GBd one unit of ``freq[41:10]`` is 0.233 Hz, and the range is +-500 MHz.
Both are 0 after reset.

WRITE_FREQ loads ``freq`` from its one data word, which has the layout of
READ_OFFSET data word 1. The load clears ``freq[9:0]``, and it sends no
response. Every 32-bit word is a legal value, so the load never
saturates.

.. list-table:: WRITE_FREQ data word
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``freq[41:10]``
     - Frequency estimate in units of 0.233 Hz at 1 GBd, two's
       complement, with the sign of ``freq``.

WRITE_FREQ exists from release 1.2. Release 1.1 rejects opcode 0x03 as an
unknown opcode, so there the packet only increments ``reject_count``.

Responses
~~~~~~~~~

A response is a header ``{opcode, index, count}`` with the request's
opcode and index and with ``count`` set to the number of data words, then
the data words. ``cfg_out_last`` is high on the final data word.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Message
     - Data word
     - Contents
   * - READ_TAPS
     - 1 + *j*
     - Active tap *j*, sign-extended.
   * - READ_OFFSET
     - 1
     - ``freq[41:10]``
   * -
     - 2
     - ``{theta[31:16], 6'b0, freq[9:0]}``
   * - READ_STATUS
     - 1
     - ``update_count``: number of commits since reset, 32 bits,
       wraps. A preload does not count.
   * -
     - 2
     - Status word, see below.
   * -
     - 3
     - Control register in the WRITE_CONTROL layout.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - block 0 state
     - 0 FREE, 1 CAPT, 2 FULL, 3 WALK
   * - [3:2]
     - block 1 state
     - Same encoding.
   * - [4]
     - ``freeze_taps``
     - Control register bit.
   * - [5]
     - ``commit_pending``
     - A walk has ended and its commit has not been made.
   * - [6]
     - ``walk_active``
     - A walk is issuing reads.
   * - [7]
     - ``cap_active``
     - A block is being captured.
   * - [15:8]
     - 0
     -
   * - [31:16]
     - ``reject_count``
     - Rejected packets since reset, 16 bits, wraps.

Packet checks
~~~~~~~~~~~~~

A packet is executed only when its opcode is one of the six above, its
header count equals the request data words of that opcode, and the number
of words after the header up to and including the word with
``cfg_in_last`` equals the count. Any other packet is taken in up to its
last word and rejected. A header with ``cfg_in_last`` is a packet of
length 0. Note that a truncated packet (``last`` too early) and an
overlong one are both rejected this way. A rejection increments
``reject_count`` and has no other visible effect, and a rejected read
sends no response. The word after a ``last`` is always parsed as a header.

A WRITE_FREQ packet must have a count of exactly 1 and one data word. Any
other count, and a packet whose ``last`` comes early or late, is rejected
like every bad packet. It increments ``reject_count`` and leaves ``freq``
as it was.

Request timing
~~~~~~~~~~~~~~

In the table below *e* is the edge at which the last word of the packet
transfers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Effect
   * - WRITE_CONTROL
     - The control register loads at edge *e* + 1. The carrier loop uses
       the new ``kp``, ``ki`` and ``freeze_loop`` from its update at edge
       *e* + 2. A new ``freeze_taps`` acts from cycle *e* + 2, see
       `Freeze`_. A new ``mu`` is taken by the first walk that starts at
       edge *e* + 2 or later, and a walk already running keeps its own.
   * - WRITE_FREQ
     - ``freq`` loads at edge *e* + 1, the edge at which WRITE_CONTROL
       loads the control register. ``theta`` advances by the loaded
       ``freq[41:10]`` from its update at edge *e* + 2, and by the
       previous value at edge *e* + 1.
   * - PRELOAD_TAPS
     - Data words go into a staging bank as they arrive, so the active
       taps do not change until the packet is complete. The active taps
       load at edge *e* + 2. The first output filtered by them is on
       ``out_data`` during cycle *e* + 8 (the symbol accepted at edge
       *e* - 2). Capture restarts at edge *e* + 3.
   * - READ_*
     - ``cfg_in_ready`` is low from edge *e* on. READ_OFFSET and
       READ_STATUS return the values held during cycle *e* + 1. READ_TAPS
       returns the active taps held from cycle *e* + 2 until its last word
       is taken, which are fixed because commits wait meanwhile.
   * - Rejected packet
     - ``reject_count`` increments at edge *e* + 1. For a read opcode,
       ``cfg_in_ready`` is low during cycle *e* + 1 only.

Handshake rules
~~~~~~~~~~~~~~~

``cfg_in_ready`` is high after reset and stays high through every write
and preload, so the block takes a request word every clock. It drops only
for a read. When the last word of a packet with a read opcode (0x10 to
0x12) transfers at edge *e*, ``cfg_in_ready`` is low from edge *e* on, and
it rises at the edge at which the last response word is taken (high in
the following cycle). A read request is therefore answered whole before
the next request word is taken, and at most one response is in progress.

The response header loads into the output register at edge *e* + 2 and
is on the port during cycle *e* + 3. Every later word loads at the edge at
which the word before it is taken. The table shows a read with *N* data
words and ``cfg_out_ready`` held high. Every cycle with ``cfg_out_ready``
low while ``cfg_out_valid`` is high delays the rest of the table by one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cycle
     - ``cfg_in_ready``
     - ``cfg_out_valid``
     - ``cfg_out_last``
     - ``cfg_out_data``
   * - *e*
     - 1
     - 0
     - x
     - x
   * - *e* + 1, *e* + 2
     - 0
     - 0
     - x
     - x
   * - *e* + 3
     - 0
     - 1
     - 0
     - header
   * - *e* + 3 + *w*, *w* < *N*
     - 0
     - 1
     - 0
     - data word *w*
   * - *e* + 3 + *N*
     - 0
     - 1
     - 1
     - data word *N*
   * - *e* + 4 + *N*
     - 1
     - 0
     - x
     - x

With ``cfg_out_ready`` high, READ_STATUS keeps ``cfg_in_ready`` low for 6
cycles, READ_OFFSET for 5 and READ_TAPS for 16*TAPS + 3 (35 at
``TAPS`` = 2, 51 at 3).

Adaptation
----------

The capture unit stores the derotated samples and the errors of 1,024
consecutive accepted symbols in one of two blocks. The updater then walks
the block, one tap position per 1,024 clocks, writes the updated taps into
a shadow bank and commits the shadow bank to the active taps in one
clock. You observe the state through READ_STATUS and ``update_count``.
The conditions below are evaluated during cycle *c* and act at edge *c*.
Stage L4 holds the symbol accepted at edge *k* during cycle *k* + 5, and
stage L8 holds it during cycle *k* + 9. ``flush`` is high during a cycle
in which ``freeze_taps`` is set or a preload is being applied (the cycle
*e* + 2 of `Request timing`_).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Event
     - Condition during cycle *c*
     - Action at edge *c*
   * - Capture start
     - Not ``cap_active``, not ``commit_pending``, not ``freeze_taps``,
       not ``flush``, and a block is FREE.
     - The lower-numbered FREE block becomes CAPT, ``cap_active`` is set.
   * - Sample write
     - ``cap_active``, L4 holds a symbol, fewer than 1,024 symbols of
       the block are written, not ``flush``.
     - The symbol is written and tagged. Its error follows from L8 four
       cycles later.
   * - Capture end
     - The error of the 1,024th tagged symbol is in L8.
     - The block becomes FULL, ``cap_active`` clears.
   * - Walk start
     - No walk is active, or its last read is issued in this cycle. A
       block is FULL, not ``flush``.
     - The block becomes WALK, ``walk_active`` is set, ``mu`` is
       latched for the whole walk.
   * - Read issue
     - ``walk_active``, not ``flush``, and not the case of read 1,023
       with ``commit_pending``.
     - One read of the walk (1,024*TAPS in all, 2,048 at ``TAPS`` = 2,
       3,072 at 3).
   * - Walk end
     - The last read is issued.
     - The block becomes FREE, ``commit_pending`` is set.
   * - Commit
     - ``commit_pending``, the shadow bank complete (edge of the last
       read + 5), not ``cap_active``, no READ_TAPS response in progress,
       not ``flush``.
     - Active taps = shadow bank, ``commit_pending`` clears,
       ``update_count`` increments.
   * - Flush
     - ``flush``
     - ``cap_active``, ``walk_active`` and ``commit_pending`` clear, both
       blocks become FREE, reads in flight and shadow writes are dropped.

With continuous input, let *S* be the edge of a capture start. The
block is FULL at edge *S* + 1028, the walk starts at edge *S* + 1029 and
issues its reads during cycles *S* + 1030 to *S* + 1029 + 1024*TAPS. If
*W* is the cycle after the last read, the next walk issues its first read
during *W*, the shadow bank is complete at edge *W* + 4, the commit is at
edge *W* + 5 and the freed block starts its next capture at edge *W* + 6.
This gives exactly one commit per 1024*TAPS clocks (2,048 at ``TAPS`` =
2, 3,072 at 3). After reset with ``in_valid`` high from edge *f* + 1, the
first commit is at edge *f* + 1040 + 1024*TAPS (*f* + 3088 at ``TAPS`` =
2, *f* + 4112 at 3), where *f* is defined in `Reset`_.

With bubbles, a walk can end before the other block is FULL. The walk
then waits, and when the capture ends at edge *X*, the commit and the next
walk start are both at edge *X* + 1 and the next capture starts at edge
*X* + 2. The interval between commits is then the longer of 1024*TAPS
clocks and the time taken by this capture cycle.

Requests that meet
------------------

The outcome is fixed wherever two requests meet on the taps, the blocks
or the configuration stream. *e* is the edge at which the request's last
word transfers. Where no row applies, the requests do not share a
resource and their order is free.

Preload
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Preload meets
     - Outcome
   * - A capture
     - The capture is discarded at edge *e* + 2. A fresh capture starts
       at edge *e* + 3, and every symbol that it takes is filtered by the
       preloaded taps.
   * - A walk
     - The walk is discarded at edge *e* + 2 with no commit. No read
       issues during cycle *e* + 2.
   * - A drain (walk ended, shadow bank incomplete)
     - ``commit_pending`` clears at edge *e* + 2 and the update is lost.
   * - A pending commit
     - A commit at edge *e* + 1 or earlier takes place and counts, and
       the preload overwrites it at edge *e* + 2. No later commit of that
       walk takes place.
   * - A commit in the same clock
     - A commit that would fall at edge *e* + 2 is cancelled, so the
       preload wins the tie and ``update_count`` does not increment.
   * - ``freeze_taps``
     - The taps load at edge *e* + 2 and then stay fixed.
   * - A READ_TAPS response
     - Cannot meet it, because ``cfg_in_ready`` is low for the whole
       response. A preload completed before the read request is always
       in the read-back.
   * - Another preload
     - Each loads in turn, and the later one remains.

Read-back
~~~~~~~~~

A READ_TAPS response holds off every commit from edge *e* + 2 until the
edge at which its last word is taken, so a commit held this way is made at
the edge after that at the earliest. A commit at edge *e* + 1 is included
in the read-back. Every read-back therefore shows exactly one tap set. If
the read-back is held long enough, the next walk waits at read 1,023 and
the next capture waits too, and adaptation resumes without loss when the
commit is made. READ_OFFSET and READ_STATUS take a snapshot in cycle *e* +
1 and hold off nothing.

Freeze
~~~~~~

``freeze_taps`` written at edge *e* + 1 acts from cycle *e* + 2. A commit
at edge *e* + 1 still takes place. At edge *e* + 2 the adaptation is
flushed whatever its phase, and it stays idle while the bit is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase at the freeze
     - Outcome
   * - Capture (``cap_active``)
     - The block is freed and its samples are not used.
   * - Walk (``walk_active``)
     - The walk stops with no commit.
   * - Drain (``commit_pending``, shadow incomplete)
     - The update is lost.
   * - Pending commit (held by a capture)
     - The commit is not made and ``update_count`` does not increment.
   * - While frozen
     - Both blocks FREE, ``cap_active``, ``walk_active`` and
       ``commit_pending`` 0, active taps held. A preload still loads.

Clearing ``freeze_taps`` at edge *e* + 1 starts a capture of block 0 at
edge *e* + 2. With continuous input the first commit follows at edge
*e* + 1037 + 1024*TAPS (*e* + 3085 at ``TAPS`` = 2, *e* + 4109 at 3).

``freeze_loop`` written at edge *e* + 1 holds ``freq`` from the update at
edge *e* + 2 on, while ``theta`` keeps advancing by the held
``freq[41:10]`` on every accepted symbol and the proportional correction
stops. Clearing it restarts both corrections from the update at edge
*e* + 2. ``freeze_loop`` and ``freeze_taps`` are independent. The freeze
holds ``freq`` against the loop only, and a WRITE_FREQ loads it while the
loop is frozen (see `Frequency load`_).

Frequency load
~~~~~~~~~~~~~~

Here *e* is the edge at which the WRITE_FREQ data word transfers, so
``freq`` loads at edge *e* + 1. The intended sequence is to set
``freeze_loop``, load the estimate and clear ``freeze_loop``. Packets act
in stream order, so the loop restarts from the loaded value. The earliest
WRITE_CONTROL after the load has its data word at edge *e* + 2, and when
it clears ``freeze_loop`` the loop runs again from its update at edge
*e* + 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Load meets
     - Outcome
   * - ``freeze_loop`` set
     - The load acts as with the loop running. ``freq`` loads at edge
       *e* + 1 and holds the loaded value until the freeze is cleared,
       and ``theta`` advances by it from edge *e* + 2.
   * - A loop update at edge *e* + 1 (L9 valid, ``freeze_loop`` clear)
     - The load wins. That symbol's integral term is dropped and
       ``freq`` takes the loaded value. Its proportional term still
       enters ``theta`` at edge *e* + 1.
   * - Loop updates after the load
     - Each adds its integral term to the loaded value from edge *e* + 2
       on. Only these integral steps saturate.
   * - A READ_OFFSET right after the load
     - Its header can transfer at edge *e* + 1, and its snapshot in cycle
       *e* + 2 holds the load. Data word 1 returns the loaded value and
       data word 2 returns ``freq[9:0]`` as 0.
   * - Another WRITE_FREQ
     - Each loads in turn, and the later one remains.
   * - A reset during the packet
     - With *r* the first edge that samples ``rst_n`` low, a packet whose
       data word has not transferred by edge *r* + 1 is aborted and
       nothing loads. A load made before the units reset at edge *r* + 2
       is cleared there, so ``freq`` is 0 after the reset in both cases.
   * - The first cycle after a reset
     - With *f* the first edge that samples ``rst_n`` high again, the
       header can transfer at edge *f* + 2 and the data word at edge
       *f* + 3, so ``freq`` loads at edge *f* + 4 at the earliest.

Gains and step size
~~~~~~~~~~~~~~~~~~~

``kp`` and ``ki`` change at the loop update at edge *e* + 2, with no
effect on the state of the loop. ``mu`` changes only at the next walk
start, so every walk scales all of its positions with one ``mu``. A
WRITE_CONTROL that rewrites a field with its present value has no effect.

Malformed packets and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rejected packet leaves every register except ``reject_count`` as it was,
including the active taps after a rejected preload. Back-pressure on
``cfg_out`` stalls the request stream, because ``cfg_in_ready`` stays low
until the response's last word is taken, and it never stalls the sample
stream. ``in_valid`` has no back-pressure, and the block takes a symbol at
every edge at which it is high.

Reset
-----

``rst_n`` is synchronous to ``clk`` and passes through two register
stages. The first stage, at the north edge, clears the port registers
(``cfg_in_ready``, ``cfg_out_valid``, ``out_valid`` and the input valid
register). The second stage, one register per unit, clears every other
reset register. There is one clock, so no reset crosses clocks.

Let *e* be the first edge that samples ``rst_n`` low and *f* the first
edge after it that samples ``rst_n`` high. The reset length *f* - *e* must
be at least 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - *e*
     - ``rst_n`` sampled low. Every port still behaves normally in cycle
       *e* + 1.
   * - *e* + 1
     - The port registers clear, so ``cfg_in_ready``, ``cfg_out_valid``
       and ``out_valid`` are low from this edge on, and ``in_valid`` is
       ignored from this edge on. A request word or a response word can
       still transfer at this edge and belongs to an aborted packet.
   * - *e* + 2 to *f* + 1
     - The unit registers are held at their reset values.
   * - *f*
     - ``rst_n`` sampled high. The port registers are cleared for the
       last time.
   * - *f* + 1
     - ``cfg_in_ready`` loads 1 and is high from cycle *f* + 2. The
       ``in_valid`` sampled at this edge is the first one accepted.
   * - *f* + 2
     - The units leave reset. The first request word can transfer, and it
       is parsed as a header. Capture of block 0 starts.

The first output after reset is on ``out_data`` during cycle *f* + 11 at
the earliest.

The minimum length follows from the two stages. At edge *f* + 1 the port
registers load from unit registers that last loaded at edge *f*, and those
must already hold reset values, so the units must be cleared at edge *f*.
The units are first cleared at edge *e* + 2, so *f* - *e* must be at least
2. The other two cycles are margin for one extra register stage that the
layout may add to the reset tree and for the clock-gate enable path, which
carries the unit reset.

The reset clears every valid bit, all control state and counters, the
control register, the active taps (to the reset set), ``theta``,
``freq``, the delay line, the capture and updater state and the response
state. Data registers and SRAM contents are not reset, and no block is
read before it has been captured after the reset. After a reset a
READ_STATUS returns ``update_count`` 0, ``reject_count`` 0 and the control
register 0x0E0B0900, a READ_OFFSET returns 0 and a READ_TAPS returns the
reset taps.

A reset in mid-traffic has these effects:

* Symbols accepted at edge *e* - 9 or earlier are delivered. Later ones
  are lost, and ``out_valid`` stays low until the first symbol accepted
  at edge *f* + 1 or later comes out.
* A request packet whose last word has not transferred by edge *e* + 1 is
  discarded. A packet completed earlier has its effect overwritten by the
  reset values, so no request made before the reset is visible after it.
  The sender must start again with a header.
* A response is cut. A word on the port during cycle *e* + 1 can still be
  taken at edge *e* + 1, and the remaining words, including the one with
  ``cfg_out_last``, are never sent. A read whose last word transfers at
  edge *e* - 1 or later gets no response.

Scan
----

The block has full scan in 8 chains. ``scan_en`` must be held at 0 in
the functional mode, where ``scan_in`` is ignored. In the scan shift mode
``scan_en`` is 1 and ``clk`` runs at 100 MHz. Until the chains are
stitched, ``scan_out`` is 0. After scan shift the registers hold the
shifted data, so hold ``rst_n`` low for at least 4 cycles before
functional use.
