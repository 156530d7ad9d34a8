Mossbunker-MLSD interface
=========================

The block takes channelizer samples on a valid/ready link, returns decided
bits on another, and is configured through a request/acknowledge register
port on its own clock. This page gives everything that can be seen at the
ports, so that a testbench can be written from it alone. The algorithm and
its number formats are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - main clock, 140 MHz
   * - ``rst_n``
     - in
     - async
     - ``clk`` domain reset, active low
   * - ``reg_clk``
     - in
     -
     - register clock, asynchronous to ``clk``, any frequency up to 35 MHz
   * - ``reg_rst_n``
     - in
     - async
     - ``reg_clk`` domain reset, active low
   * - ``sample_valid``
     - in
     - ``clk``
     - sample offered
   * - ``sample_ready``
     - out
     - ``clk``
     - sample taken in a cycle where both are high
   * - ``sample_data[31:0]``
     - in
     - ``clk``
     - {restart, second, channel[5:0], Q[11:0], I[11:0]}
   * - ``bits_valid``
     - out
     - ``clk``
     - decided word offered
   * - ``bits_ready``
     - in
     - ``clk``
     - decided word taken in a cycle where both are high
   * - ``bits_data[15:0]``
     - out
     - ``clk``
     - 16 decided bits, bit 0 the oldest symbol
   * - ``bits_channel[5:0]``
     - out
     - ``clk``
     - channel of the word
   * - ``csr_req``
     - in
     - ``reg_clk``
     - access request, four-phase
   * - ``csr_ack``
     - out
     - ``reg_clk``
     - access done
   * - ``csr_write``
     - in
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr[7:0]``
     - in
     - ``reg_clk``
     - register address
   * - ``csr_wdata[31:0]``
     - in
     - ``reg_clk``
     - write data
   * - ``csr_rdata[31:0]``
     - out
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - ``clk``, ``reg_clk``
     - scan chain inputs (chains 0 to 15 in the partitions)
   * - ``scan_out[19:0]``
     - out
     - ``clk``, ``reg_clk``
     - scan chain outputs

Every input goes into a register at the pin, through at most one gate or
multiplexer (``bits_ready`` selects the next contents of the output
registers), every output comes from a register, and ``sample_ready`` and
``bits_valid`` are register outputs. Inputs may take any value while their
domain's reset is low.

Links
-----

Both links follow the usual valid/ready rules. A word moves in each cycle in
which valid and ready are both high. Once the block raises ``bits_valid`` it
keeps it and ``bits_data`` and ``bits_channel`` unchanged until the word is
taken. The block may lower ``sample_ready`` in any cycle and accepts
``sample_valid`` at any rate, including one sample every cycle.

A symbol is offered as its first sample (``second`` = 0) and then its second
sample (``second`` = 1). The channelizer may interleave channels in any
order. Set ``restart`` on the first sample of a channel that starts a new
signal. Samples of a channel whose CHANNEL_ENABLE bit is clear are accepted
and dropped.

For each channel, decided words leave in symbol order. Words of different
channels leave in an order that depends on timing. The first word of a
channel after a restart holds symbols 0 to 15 and leaves after symbol 31 has
been received, and each later word follows 16 symbols after the previous
one. The last 16 to 31 symbols of a channel stay inside the block until
more symbols arrive.

When ``bits_ready`` is held low, decided words collect in the 256-word output
buffer and then in the partitions' queues. After that the partitions stop,
the dispatch queues fill and ``sample_ready`` falls. No word is lost or
repeated.

The sustained rate is one decided symbol every 8 cycles at ``clk`` (17.5
Msym/s at 140 MHz) when the channelizer offers samples faster than that for
channels over all four values of ``channel[1:0]``. The 16 channels with one
value of ``channel[1:0]`` go to one partition, which decides one symbol every
32 cycles (4.375 Msym/s) for all of them together.

Register port
-------------

An access is a four-phase handshake. The host sets ``csr_write``,
``csr_addr`` and ``csr_wdata``, raises ``csr_req`` and holds all four until
``csr_ack`` rises. For a read, ``csr_rdata`` is valid while ``csr_ack`` is
high. The host then lowers ``csr_req``, and ``csr_ack`` falls some cycles
later. The host must not raise ``csr_req`` again until it has seen
``csr_ack`` low. At 140 and 35 MHz, ``csr_ack`` rises 5 ``reg_clk`` cycles
after ``csr_req``, and 6 in about one access in 400, when ``csr_req`` rises at
least one cycle after ``csr_ack`` fell. A host can time out an access after 8
cycles, because the front end's pin register and take need 2, the take can
wait 2 more while the previous access's acknowledge clears, and the request
synchronizer, the access and the acknowledge (at most 5 ``clk`` cycles)
together with the acknowledge synchronizer and ``csr_ack`` need 4.

Addresses are register indices. Reads of unlisted addresses return 0, and
writes to them and to read-only registers are ignored. Unlisted bits read
as 0. Every register except READBACK_TAP_0 to 2 is reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - IDENTIFICATION
     - R
     - 0x4D4C5344
     - constant
   * - 0x01
     - CHANNEL_ENABLE_0
     - RW
     - 0xFFFFFFFF
     - bit c enables channel c, channels 0 to 31
   * - 0x02
     - CHANNEL_ENABLE_1
     - RW
     - 0xFFFFFFFF
     - bit c enables channel 32 + c
   * - 0x03
     - NOISE_VARIANCE
     - RW
     - 2048
     - [15:0] R, signed, 2^-15 a unit; values below 1 act as 1
   * - 0x04
     - PROCESS_NOISE
     - RW
     - 2
     - [15:0] q, 2^-15 a unit
   * - 0x05
     - INITIAL_VARIANCE
     - RW
     - 64
     - [14:0] diagonal of P at a restart
   * - 0x06
     - INITIAL_TAP
     - RW
     - 0x00000400
     - {Q[15:0], I[15:0]} of the middle tap at a restart
   * - 0x08 to 0x0F
     - FILTER_COEFFICIENT_0 to 7
     - RW
     - see :doc:`plan`
     - [11:0] signed coefficient c[0] to c[7]
   * - 0x10
     - READBACK_CONTROL
     - RW
     - 0
     - write: [5:0] channel, starts a readback. Read: [31] busy, [5:0] channel of the last readback started
   * - 0x11 to 0x13
     - READBACK_TAP_0 to 2
     - R
     - undefined
     - {Q[15:0], I[15:0]} of taps h0 to h2

Readback of a channel estimate
------------------------------

A write to READBACK_CONTROL starts a readback of that channel. The owning
partition reads the four path metrics of the channel's last stored symbol,
picks the best survivor with the tournament of :doc:`plan`, and copies that
survivor's three taps into READBACK_TAP_0 to 2 in one cycle. READBACK_CONTROL
bit 31 is high from the write's acknowledge until the copy is done, within
200 ``clk`` cycles. The three registers then hold taps of one survivor
from one finished symbol, and keep them until the next readback is done, so
the host can read them in any order and at any speed. A write to
READBACK_CONTROL while bit 31 is high is acknowledged and ignored.

The state read is that of the channel's last stored symbol. While the
channel's symbols arrive it can lag the symbol that the partition is
processing by one, and symbols of the channel that still wait in the sample,
dispatch or observation queues (for example while ``bits_ready`` is low) are
not included. Once the block has accepted no sample for 1,000 ``clk`` cycles
with ``bits_ready`` high, it is the channel's latest symbol. The bound covers
a full sample queue (8 symbols) and a partition's full dispatch and
observation queues (12 symbols) at 32 cycles a symbol, plus two symbol
intervals for the last store. Before a channel has finished a symbol since
its last restart, the taps returned are undefined.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - readback against a symbol of the same channel in the lanes
     - the readback returns the last stored symbol; the lanes are not delayed
   * - readback against the state store of the same channel
     - the readback waits for the store's end; the loads never read a word
       while it is written
   * - words of two partitions at the merge in one cycle
     - round robin; each channel's words keep their order
   * - restart of a channel with symbols of that channel in flight
     - symbols already formed finish with the old state; the symbol that
       carries the restart starts from the initial values
   * - register write during traffic
     - a write to NOISE_VARIANCE, PROCESS_NOISE, INITIAL_VARIANCE, INITIAL_TAP
       or a filter coefficient takes effect at one point in each channel's
       symbols. Earlier symbols use the old value and later ones the new. A
       symbol being processed at the write can take either value for each
       part separately: PROCESS_NOISE for each diagonal covariance entry,
       because q is added as each entry is updated, and INITIAL_VARIANCE and
       INITIAL_TAP for each survivor, with INITIAL_VARIANCE separately for
       P00 and for P11 and P22, because a restart's initial state is filled
       one word a cycle. Change these registers while the block is idle for
       results that a model can repeat. A CHANNEL_ENABLE write applies to
       every sample accepted after ``csr_ack`` rises, and samples accepted
       before may see either value
   * - register read during traffic
     - returns the value at one instant of the access

Resets
------

Each reset is asserted asynchronously and released synchronously to its
own clock. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 2 ``clk`` cycles
     - clears every queue, the dispatch, the partitions, the merge and the
       output buffer, so samples and words in flight are lost. The register
       file returns to its reset values. Every channel restarts: its next
       complete symbol carries a restart, its history reads as zero, and a
       second sample that arrives before a first is dropped. The SRAM
       contents are kept and never read before they are rewritten. Register
       accesses across the reset are described below.
   * - ``reg_rst_n`` alone
     - 2 ``reg_clk`` cycles
     - clears the front end: ``csr_ack`` falls and any access in progress is
       dropped. A write that had crossed to the ``clk`` side completes with
       the address and data captured when it was taken, so a register holds
       either its old or its new value, never another. The next request is
       taken only after the ``clk`` side has finished the old access. The
       datapath and the register file are not affected.
   * - both
     - the longer of the two
     - both of the above

``sample_ready`` is low while ``rst_n`` is low and in the first cycle after
its release, and may rise from the second. An access may start in the
first ``reg_clk`` cycle after ``reg_rst_n`` is released.

A register access is acknowledged once, whatever the resets do. The front
end takes no request while ``rst_n`` is low or during the first three
``reg_clk`` edges after its release, and ``csr_ack`` does not rise over
that time. An acknowledge that is already high stays high until ``csr_req``
falls. An access that was acknowledged
before ``rst_n`` fell was carried out before the reset, so after it a
written register holds its reset value. An access that ``rst_n`` cut off
before its acknowledge reached ``csr_ack`` is taken again after the reset,
with the address and data that the host still holds, carried out and
acknowledged then. The host keeps ``csr_req`` high until then, as the
four-phase handshake requires.
