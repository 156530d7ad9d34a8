Mossbunker-MLSD specification
=============================

Mossbunker-MLSD is the multipath sequence detector of a 64-channel SOQPSK-TG
telemetry receiver. It takes two complex samples per symbol from a
channelizer, filters each channel with a matched filter for the SOQPSK-TG
pulse approximation, and decides every symbol with a four-state
reduced-state Viterbi search in which each survivor carries its own Kalman
estimate of three complex channel taps. It runs on one clock of 140 MHz in
IHP SG13G2 and contains about 85,000 placed instances and 15 SRAMs.

The block has two levels. The top level ``mlsd`` holds the sample input, the
sample history, the matched-filter bank, the dispatch, the merge with its
output buffer and the register port. Four copies of the hardened partition
``mlsd_partition`` (``u_partition_0`` to ``u_partition_3``) each decide the
symbols of 16 channels. What is seen at the ports and registers is given in
:doc:`interface`. This document gives the algorithm with every numeric
format, the timing of both levels, the floorplan, the clocks and the power
grid.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``clk``
     - main clock, 140 MHz (7.142 ns), every datapath register and all 15 SRAMs
   * - ``reg_clk``
     - register clock, 35 MHz (28.571 ns), asynchronous to ``clk``, register port front end only
   * - ``func``
     - functional mode, ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``shift``
     - scan shift mode, both clocks at 50 MHz (20 ns), ``scan_en`` = 1 and ``test_mode`` = 1

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain. ``rst_n`` is also released through a
second two-flop synchronizer on ``reg_clk``, which the register front end
uses. Each partition registers the synchronized
``clk`` reset once more before its own reset tree, so the partition's
recovery paths start inside the partition. In ``test_mode`` the reset
synchronizers are bypassed so that scan controls every register.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. ``x >>> k`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat16(x)``
limits ``x`` to [-32768, 32767]. Nothing is rounded to nearest.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Value of one LSB
   * - sample I and Q
     - 12 bits signed
     - 2^-11
   * - matched-filter coefficient
     - 12 bits signed
     - 2^-11
   * - observation y (I and Q)
     - 16 bits signed
     - 2^-9 (a sample times a coefficient, shifted by 13)
   * - channel tap h (I and Q)
     - 16 bits signed
     - as y
   * - innovation e (I and Q)
     - 16 bits signed
     - as y
   * - covariance P entry, NOISE_VARIANCE R, PROCESS_NOISE q, INITIAL_VARIANCE
     - 16 bits signed, diagonal kept in [0, 32767]
     - 2^-15 of (2^11 tap LSBs) squared
   * - branch metric
     - 13 bits unsigned, [0, 8191]
     - 2^-12
   * - path metric
     - 16 bits, modulo 2^16
     - 2^-12
   * - reciprocal r
     - 15 bits unsigned, [0, 32767]
     - see the reciprocal unit

Sample history and matched filter
---------------------------------

Each channel keeps a ring of eight 48-bit history words, one for each of its
last eight symbols. A word holds the first sample of its symbol in bits
[23:0] and the second in bits [47:24], each as {Q[11:0], I[11:0]}. Ring
position ``w`` (0 to 7) of channel ``c`` is in history SRAM ``w[0]`` at
address {c[5:0], w[2:1]}, so neighbouring positions lie in different SRAMs.

The top keeps, for each channel, the ring position ``w`` of the symbol being
filled, a flag ``have_first``, a fill count ``f`` (symbols since restart,
saturating at 8) and a flag ``restart_pending``. All four are reset by
``rst_n`` to ``w`` = 0, ``have_first`` = 0, ``f`` = 0 and
``restart_pending`` = 1, so every channel restarts after ``rst_n``.

A sample of a disabled channel (CHANNEL_ENABLE bit clear) is dropped.
Otherwise:

* A first sample (second-sample flag clear) is written into bits [23:0] of
  position ``w`` by bit mask, and ``have_first`` is set. If its restart flag
  is set, ``f`` is cleared and ``restart_pending`` is set. A first sample
  that follows another first sample replaces it.
* A second sample with ``have_first`` clear is dropped. This removes the
  unpaired second sample that can follow a reset or a first sample that was
  dropped while the channel was disabled.
* A second sample with ``have_first`` set is written into bits [47:24] of
  position ``w``. Then ``f`` becomes min(f + 1, 8), ``have_first`` is
  cleared, the observation below is formed, ``restart_pending`` travels with
  it and is cleared, and ``w`` advances by one.

The restart flag of a second sample has no effect.

The observation of symbol ``n`` uses the 16 samples of positions ``n-7`` to
``n`` (modulo 8), oldest first: ``s[2j]`` and ``s[2j+1]`` are the first and
second samples of position ``n-7+j`` for j = 0 to 7. Positions written
before the channel's last restart are read as zero, that is ``s[2j]`` and
``s[2j+1]`` are zero for j < 8 - f. The filter is real and symmetric, with
coefficients ``c[0]`` (outermost) to ``c[7]`` (centre)::

    acc = sum over t = 0..7 of c[t] * (s[t] + s[15-t])      (I and Q apart)
    y   = sat16(acc >>> 13)

Each pre-added pair is 13 bits, each product 25 bits, and ``acc`` is held
exactly. The filter reads positions ``j`` and ``7-j`` in one cycle, one from
each SRAM, so four cycles read the whole span and four multipliers form the
16 products.

The coefficients are programmable and reset to the values in the table,
which follow the sampled Gaussian pulse
``c[t] = round(2047 * exp(-((7.5 - t) / 2.6)^2))`` within one LSB:

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - c[t]
     - 0
     - 4
     - 23
     - 102
     - 334
     - 812
     - 1468
     - 1973

A symbol costs two writes and eight reads of the single-port history SRAMs.
The write of a second sample is a write-through, so it returns the whole
48-bit word of its position in the same cycle and stands in for that
position's read. A first-sample write takes a cycle of its own, so a
symbol whose two samples arrive together takes 5 cycles, and the second
samples of a frame-ordered pass take 4 cycles each. A sample is
written only after the reads of every earlier observation have been issued.
The kit's model returns the merged word on a masked write-through, but its
datasheet does not describe that case, so the history writes are a risk to
confirm with the SRAM's supplier.

Dispatch and merge
------------------

Partition ``p`` serves the 16 channels with channel[1:0] = p, as local
channel channel[5:2]. The dispatch sends each observation {local channel,
restart, y} to its partition through an 8-entry queue for each partition,
so one busy partition does not hold up the others until its queue is full.
The merge takes the decided words of the four partitions round robin,
rebuilds the channel number as {local channel, p}, and writes
{10'b0, channel[5:0], bits[15:0]} into the output buffer, a 256-entry FIFO
in one two-port SRAM (port A writes, port B reads).

Top-level timing
----------------

The top's logic lies in a strip about 5,000 um long, with the history SRAMs
and the filter at the west end, the merge and the output buffer at the east
end, and each dispatch queue under its partition. A signal that crosses the
strip spends much of the 7.142 ns period on the wire, so every path that
crosses it runs from register to register with little logic, and every
decision that closes a loop in one cycle starts from registers. The table
lists the registers that the top's main paths pass.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Contents
     - Cycles
   * - pin register
     - sample input
     - the accepted sample
     - 1
   * - enable stage
     - sample input
     - the sample and its channel's CHANNEL_ENABLE bit, looked up in the
       register file in the middle of the strip; a disabled channel's
       sample is dropped here
     - 1
   * - sample queue
     - sample input
     - 16 samples, head registered
     - 1 or more
   * - decode register
     - history
     - the queue's head and the state of its channel
     - 1 or more
   * - SRAM command
     - history
     - enables, addresses, write data and mask of both history SRAMs
     - 1
   * - broadcast register, one for each partition
     - dispatch
     - the filter's observation, loaded only with the partition's own
     - 1
   * - dispatch queue, one for each partition
     - dispatch
     - 8 observations, head registered, under the partition's pins
     - 1 or more
   * - returned pop, one for each partition
     - dispatch
     - the queue's pop, on its way back to the credit
     - 1
   * - register slice, one for each partition
     - top
     - 2 decided words of the partition
     - 1 or more

The flow holds each dispatch queue, with its broadcast register and its
returned pop, in the rows under its partition's observation pins, and
leaves the credits and space flags free to sit beside the history. Each
partition's decided-word slice is held in the rows under its queue, centred
on the decided-word pins, so that only the words and the merge's ready
cross the strip. After global placement the flow moves every gate that feeds only the merge's word
registers, or only the register file's readback result, to the middle of
its loads. The merge's grant then selects the words beside the merge, and
partition 0's word crosses the strip once, on wire and repeaters alone.
Each of the register file's four readback request registers drives one
partition pin, up to 2 mm away. The flow moves each to the middle of the
registers and pins that start its input paths, beside the address decode,
so that the long wire follows the register and has the whole cycle.
Every top-level cell keeps one free site on each side, and the global
placement spreads the cells with that padding, so that legalizing moves
them little.

Sample decode
~~~~~~~~~~~~~

The sample queue's head moves into the decode register together with the
state of its channel (``w``, ``have_first``, ``f`` and ``restart_pending``),
looked up among the 64 channels one cycle before the sample is decided.
The decision, to write the sample, drop it or start an observation, reads
only the decode register, the history's busy flag and the four space flags.
The head moves into the decode register in the cycle in which the decoded
sample is taken, or in any cycle in which the register is empty. When the
sample that moves in has the channel of the sample that is taken in the
same cycle, its state comes from the values that this decision writes,
because the channel registers change only at the end of the cycle.

The decoded sample is taken when no observation is in progress and, if it
completes a symbol, when its partition's space flag is set. A decision in
cycle ``t`` that starts an observation issues the SRAM commands of its four
pairs in cycles ``t`` to ``t+3`` (the second-sample write goes with the
first pair), and the next sample is decided in cycle ``t+4``. Observations
therefore start every 4 decision cycles with no idle cycle between them, as
the second pass of a channelizer in frame order needs, and a first-sample
write takes one decision cycle.

``sample_ready`` is registered, so it counts the pin register, the enable
stage and a sample that may be accepted in the current cycle as taken.
Outside reset it is set while the queue with these three holds fewer than
16 entries, and it is low while ``rst_n`` is asserted. The decode register
is not counted and holds a 17th sample.

Dispatch credits
~~~~~~~~~~~~~~~~

The credit of partition ``p`` counts its observations from their start
until they leave the dispatch queue, so it covers the filter, the broadcast
register and the queue. A start reaches the credit through
``observation_issue``, registered in the cycle after the start, and a pop
through the returned pop, so each is counted two cycles after it happens.
The space flag is registered from the next credit and is set while that
credit is below 8.

The flag that the history reads in cycle ``t`` therefore counts every start
and every pop up to cycle ``t-2``. Two observations start at least 4 cycles
apart, so no start in cycle ``t-1`` can be missing from it. A start in cycle
``t`` finds at most 7 observations of its partition on the way, and the
8-entry queue never overflows. A pop that is counted late only keeps the
credit above the number of entries, never below. Every queue at the top
asserts that it never takes an entry while it is full, and the bench's runs
reach the credit limit.

Decided words
~~~~~~~~~~~~~

Each partition's decided words pass through a two-entry register slice at
the top before the merge. The slices lie beside the merge, so that the
link from the partition and ``dec_ready`` back to it each cross the strip
once, and the merge takes a word from a slice within the cycle. The slice
takes a word in any cycle in which ``dec_valid`` and ``dec_ready`` are both
high and holds it in its output register until the merge takes it. A word
that arrives while the output is held goes into a spare register, and
``dec_ready`` is registered low while the spare is in use and while
``rst_n`` is asserted, so the slice can take a word in every cycle. Words
of one partition keep their order.

The merge grants one slice at a time, round robin, keeps the grant while
that slice holds a word and moves on after a transfer or when the slice is
empty. While ``bits_ready`` is low, the output buffer fills first, then the
slices and then the partitions' output queues.

Trellis and branch metrics
--------------------------

The detector sees each channel's observations as::

    y[k] = h0 * x[k] + h1 * x[k-1] + h2 * x[k-2] + noise

where ``k`` is the symbol index since the channel's last restart and
``x[k] = b[k] * j^(k mod 2)`` with ``b[k]`` = +1 or -1, so symbols alternate
between the I and Q rails as in offset QPSK. A symbol's decided bit is 0 for
``b`` = +1 and 1 for ``b`` = -1. Multiplying a tap by ``x`` only changes
signs and swaps I and Q::

    h * (+1) = ( hI,  hQ)      h * (-1) = (-hI, -hQ)
    h * (+j) = (-hQ,  hI)      h * (-j) = ( hQ, -hI)

State ``s`` (0 to 3) is 2*bit[k-1] + bit[k-2]. Survivor ``s`` predicts, for
branch bit ``b0`` (0 or 1)::

    z = h0 * x0 + h1 * x1 + h2 * x2          x0 from b0 at parity k,
                                             x1 from s[1] at parity k-1,
                                             x2 from s[0] at parity k
    e(s, b0)  = sat16(y - z)                  (I and Q apart; z exact, 18 bits)
    bm(s, b0) = min((eI^2 + eQ^2) >> 10, 8191)
    cand(s, b0) = (pm(s) + bm(s, b0)) mod 2^16

The 13-bit limit on the branch metric keeps every compared pair of
candidates less than 2^15 apart, because every state can be reached from the
best one in two symbols, so the stored metrics differ by at most 2 * 8191
and the candidates by at most 3 * 8191 = 24573.

Compare-select
--------------

New state ``s'`` has the branch bit ``b0 = s'[1]`` and the predecessors
``p0 = 2*s'[0]`` and ``p1 = 2*s'[0] + 1``::

    c0 = cand(p0, b0)      c1 = cand(p1, b0)
    d(s')  = 1 if (c1 - c0) mod 2^16 >= 2^15 else 0      (ties keep p0)
    pm(s') = c1 if d(s') else c0

The four decisions form the decision nibble of symbol ``k``, bit ``s'``
holding ``d(s')``. Path metrics are never normalized. At a restart all four
path metrics are 0.

The best state is found by a fixed tournament, using ``less(a, b)`` = 1 when
(a - b) mod 2^16 >= 2^15::

    w01  = 1 if less(pm1, pm0) else 0
    w23  = 3 if less(pm3, pm2) else 2
    best = w23 if less(pm[w23], pm[w01]) else w01

Kalman update
-------------

After compare-select, survivor ``s'`` takes over the taps and covariance of
its predecessor ``p = p0 + d(s')``, with the innovation ``e = e(p, b0)`` and
the regressor ``x0`` from ``b0``, ``x1`` from ``s'[0]``, ``x2`` from
``d(s')``, at the parities above. With ``v_i = conj(x_i)``, so that
``y = v^H h``, and the Hermitian covariance ``P`` (``P_ji = conj(P_ij)``)::

    w_i   = sat16(sum over j of P_ij * v_j)           (sign and swap, I and Q apart)
    S_raw = Re(sum over i of x_i * w_i)
    S     = max(S_raw, 0) + max(R, 1)                 (1 <= S < 2^20)

``S`` goes to the reciprocal unit, which returns ``n`` and ``r`` with
``r * 2^-n`` close to ``2^15 / S``::

    n    = floor(log2(S))                             (0 to 19)
    m    = S << (15 - n) if n <= 15 else S >> (n - 15)     (2^15 <= m < 2^16)
    r0   = SEED[m[14:9]],  SEED[i] = floor(2^30 / (2^15 + 512*i + 256))
    t    = m * r0
    u    = max(2^31 - t, 0) >> 15
    r    = min((r0 * u) >> 15, 32767)

The tap and covariance updates are then::

    we_i  = w_i * e                                   (complex, 33 bits exact)
    we16_i = sat16(we_i >>> n)                        (I and Q apart)
    h_i'  = sat16(h_i + sat16((we16_i * r) >>> 15))

    ww_ij  = w_i * conj(w_j)       for ij in 00, 11, 22 (real) and 01, 02, 12 (complex)
    ww16_ij = sat16(ww_ij >>> n)
    Pd_ij  = sat16((ww16_ij * r) >>> 15)
    P_ii'  = min(max(P_ii - Pd_ii + q, 0), 32767)
    P_ij'  = sat16(P_ij - Pd_ij)                      (I and Q apart)

The process noise ``q`` is added after the update, so the covariance that a
symbol reads already carries the previous symbol's prediction step. A
survivor's product count is 4 (squared errors), 12 (``we``), 18 (``ww``),
6 (taps) and 9 (covariance), 49 in all.

The reset values of NOISE_VARIANCE (2048) and INITIAL_VARIANCE (64) keep
the first updates after a restart small. The filter history reads as zero
after a restart, so the first observations are close to zero, and a larger
initial variance lets them pull the middle tap down far enough that the
search locks one symbol late or a quarter turn off. The model's
high-SNR tests showed this with 2048 and 328.

At a restart every survivor starts with ``h0`` = 0, ``h1`` = INITIAL_TAP,
``h2`` = 0, the diagonal of ``P`` at INITIAL_VARIANCE, the off-diagonal
terms at 0 and the path metric at 0. The middle tap carries the main path,
so a precursor of the pulse lands on ``h0``.

Survivor state
--------------

A survivor's state is 256 bits, four 32-bit words in each state SRAM at
address {local channel[3:0], state[1:0], word[1:0]}. Each word is {upper
16 bits, lower 16 bits}:

.. list-table::
   :header-rows: 1

   * - Word
     - Tap memory
     - Covariance memory
   * - 0
     - {h0 Q, h0 I}
     - {P22, P11}
   * - 1
     - {h1 Q, h1 I}
     - {P01 Q, P01 I}
   * - 2
     - {h2 Q, h2 I}
     - {P02 Q, P02 I}
   * - 3
     - {P00, path metric}
     - {P12 Q, P12 I}

Traceback and decided words
---------------------------

The decision nibble of symbol ``k`` is written into the decision memory at
address {local channel[3:0], k[6:3]}, bits [4*k[2:0] +: 4], by bit mask, so
each channel keeps its last 128 symbols. After symbol ``k`` with
``k[3:0]`` = 15 and ``k`` >= 31, the traceback starts at the best state of
symbol ``k`` and walks back 32 symbols::

    for j = k down to k-31:
        bit[j] = s[1]
        s = 2*s[0] + nibble[j] bit s

It releases one decided word with bits[i] = bit[k-31+i] for i = 0 to 15,
that is symbols k-31 to k-16 in time order. The first word of a channel
after a restart therefore holds symbols 0 to 15 and leaves after symbol 31.

Partition ports
---------------

The partition is hardened and verified on its own. Every input goes into a
register and every output comes from a register. The registers stand at
the partition's pins, except the configuration registers, which are held in
the lane band about 1 mm of wire from their pins. Their path from the pin
must fit within the 2.857 ns that the partition keeps of each port's
period, as every input's must.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - main clock
   * - ``rst_n``
     - in
     - the top's synchronized ``clk`` reset, active low, registered once more
       inside
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top, and ``test_mode`` also bypasses the inner reset register
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains, stitched in the flow
   * - ``obs_valid``, ``obs_ready``
     - in, out
     - observation link into a 4-entry queue. An observation moves in every
       cycle in which both are high.
   * - ``obs_channel[3:0]``, ``obs_restart``, ``obs_i[15:0]``, ``obs_q[15:0]``
     - in
     - local channel, restart flag and y of the observation
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - decided-word link. A word moves in a cycle in which both are high.
       ``dec_valid`` is high for one cycle and then low for at least one while
       ``dec_ready`` is checked, and a word that is not taken is offered again.
   * - ``dec_channel[3:0]``, ``dec_bits[15:0]``
     - out
     - local channel and 16 decided bits, bit 0 the oldest symbol
   * - ``cfg_noise_variance[15:0]``
     - in
     - R, read once for each symbol when S is formed
   * - ``cfg_process_noise[15:0]``
     - in
     - q, read as each diagonal entry of P is updated
   * - ``cfg_initial_variance[14:0]``, ``cfg_initial_tap_i[15:0]``,
       ``cfg_initial_tap_q[15:0]``
     - in
     - read for a restart as the initial state fills the transfer buffer, one
       word a cycle, in cycles 10 to 25 of the slot whose decision point
       takes the restart observation
   * - ``readback_valid``, ``readback_ready``
     - in, out
     - readback request, taken in a cycle in which both are high.
       ``readback_ready`` is high in at most every other cycle and stays low
       from a taken request until after its ``readback_done``.
   * - ``readback_channel[3:0]``
     - in
     - local channel to read, taken with the request
   * - ``readback_done``
     - out
     - high for one cycle when ``readback_taps`` holds the result, at most 41
       cycles after the request is taken
   * - ``readback_taps[95:0]``
     - out
     - {h2, h1, h0}, each {Q[15:0], I[15:0]}, of the best survivor of the
       channel's last stored symbol, kept until the next readback

Partition timing
----------------

The sequencer runs a free-running slot counter of ``SYMBOL_CYCLES``. A slot
carries one symbol when the observation queue held an entry at the slot's
decision point, and is idle otherwise. A symbol that releases a decided
word is taken only while the sequencer holds one of its four output
credits, one for each entry of the output queue. The symbol takes the
credit, and it returns when the word leaves the queue. While
``bits_ready`` is low and the output queue is full, the slots stay idle,
the observation queue fills and ``obs_ready`` falls, and the dispatch
credits pass the back-pressure on to ``sample_ready``. ``SYMBOL_CYCLES`` follows from
``LANE_MULTIPLIERS``:

.. list-table::
   :header-rows: 1

   * - LANE_MULTIPLIERS
     - 1
     - 2 (planned)
     - 3
   * - SYMBOL_CYCLES
     - 64
     - 32
     - 28
   * - partition rate at 140 MHz (Msym/s)
     - 2.19
     - 4.375
     - 5.0

Each lane has two 256-bit register sets: the working set and a transfer
buffer. The transfer buffer holds the last finished symbol while it is
stored and is refilled with the next symbol's state behind the store. Slot
cycles below count from 0 to ``SYMBOL_CYCLES`` - 1, so the last cycle of a
slot is 31 at ``LANE_MULTIPLIERS`` = 2. At the decision point (cycle 7 of a
slot) the sequencer takes the next observation and chooses where its state
comes from. The first row that matches applies:

.. list-table::
   :header-rows: 1

   * - Case
     - Source of the next symbol's state
   * - restart flag set
     - initial values, written into the transfer buffer
   * - same channel as the last symbol processed
     - the working set, unchanged (the survivor loop)
   * - same channel as the symbol in the transfer buffer
     - the transfer buffer, unchanged
   * - any other channel
     - 16 reads from each state SRAM into the transfer buffer

When the next symbol's state is in the transfer buffer, the two sets swap
their taps and path metric at the end of the slot's last cycle, and their
covariance, P00 included, at the end of cycle 5 of the next slot, after the
previous symbol's covariance update. When the next slot continues the same
channel or is idle, the working set keeps its contents and is copied into
the transfer buffer at the same two edges. The transfer buffer writes word
i of the finished symbol into each state SRAM through port A in cycle
6 + i. A load for the slot after reads word i through port B in cycle 8 + i
and writes it into the same buffer position two cycles later, and an
initial fill writes word i no earlier, so both stay behind the store. No
load ever reads an address whose store is pending, and the two ports of a
state SRAM never meet on one address. The sequencer marks the buffer's
symbol as gone once a load or initial fill has overwritten it. The store
and load window (cycles 6 to 25) needs ``SYMBOL_CYCLES`` of at least 26.

The transfer buffer takes and stores every finished symbol, also when the
next slot is idle, so after an idle slot the SRAMs hold the last symbol of
every channel. Readback of a channel estimate uses port B of the tap memory
from cycle 24 to cycle 5 of the next slot, when every store is complete, and reads the
state of the channel's last stored symbol.

The links between the top and a partition are valid/ready links with a
register on every port at both ends. A sender that sees ready only a
cycle late offers a word in at most every other cycle, and pops it only in
the cycle after it has seen the ready of the cycle in which it offered.
This holds for the partition's decided-word output, whose register slice at
the top takes a word in any cycle (see Decided words). The dispatch queue
sees the partition's ``obs_ready`` from the partition's own flop in the same
cycle, so it pops in the cycle of the transfer, and the returned pop comes
from that pop.

Survivor loop
~~~~~~~~~~~~~

Cycle 0 is the first cycle with the observation and the working set in the
lanes. A multiplier takes its operands at cycle ``t`` and has the product
ready at ``t+3``. The schedule at ``LANE_MULTIPLIERS`` = 2:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Multiplier issue cycles
   * - predicted observation and innovation, branch 0 then branch 1
     - 0, 1
     -
   * - four squared errors, branch and candidate metrics
     - 1 to 5
     - 1, 2
   * - add-compare-select across the four lanes
     - 6
     -
   * - survivor exchange (taps, covariance, innovation)
     - 7
     -
   * - P·v (the three terms that S reads first) and S
     - 8, 9
     -
   * - 1/S for four lanes, one a cycle (lane i at 10+i, r at 17+i)
     - 10 to 19
     -
   * - ``we`` products, then four ``ww`` entries
     - 10 to 19
     - 10 to 19
   * - taps: six products after 1/S, add
     - 20 to 25
     - 20 to 22
   * - write taps (ready for the next symbol at cycle 27)
     - 26
     -
   * - remaining five ``ww`` entries
     - 23 to 27
     - 23 to 27
   * - covariance: nine products after 1/S, update
     - 28 to 36
     - 28 to 32
   * - total to updated taps (limit 32)
     - 27
     -

A lane takes each tap or covariance entry from the working set the cycle
before its product is ready, registers the updated entry in the cycle the
product arrives and writes it back in the next, so an entry whose product is
issued in cycle ``t`` is written in cycle ``t+4``. The covariance is final
from cycle 37, in time for the covariance move at the end of that cycle
(cycle 5 of the next slot) and ahead of the next symbol's exchange at cycle
39 (cycle 7 of the next slot). The lane's two multipliers are used
in 49 of the 64 slots of a symbol, and the previous symbol's last covariance
product (cycle 32) never meets the next symbol's squared errors (cycles 33
and 34).

At ``LANE_MULTIPLIERS`` = 1 the single multiplier issues every product in turn:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Multiplier issue cycles
   * - predicted observation and innovation, branch 0 then branch 1
     - 0, 1
     -
   * - four squared errors, branch and candidate metrics
     - 1 to 7
     - 1 to 4
   * - add-compare-select across the four lanes
     - 8
     -
   * - survivor exchange (taps, covariance, innovation)
     - 9
     -
   * - P·v (the three terms that S reads first) and S
     - 10, 11
     -
   * - 1/S for four lanes, one a cycle (lane i at 12+i, r at 19+i)
     - 12 to 21
     -
   * - ``we`` products, then two ``ww`` entries
     - 11 to 26
     - 11 to 26
   * - taps: six products after 1/S, add
     - 27 to 35
     - 27 to 32
   * - write taps (ready for the next symbol at cycle 37)
     - 36
     -
   * - remaining seven ``ww`` entries
     - 33 to 46
     - 33 to 46
   * - covariance: nine products after 1/S, update
     - 47 to 59
     - 47 to 55
   * - total to updated taps (limit 64)
     - 37
     -

At ``LANE_MULTIPLIERS`` = 3 the third multiplier takes the last five ``ww`` entries beside the first
two, and the tap and covariance products are spread over all three:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Multiplier issue cycles
   * - predicted observation and innovation, branch 0 then branch 1
     - 0, 1
     -
   * - four squared errors, branch and candidate metrics
     - 1 to 5
     - 1, 2
   * - add-compare-select across the four lanes
     - 6
     -
   * - survivor exchange (taps, covariance, innovation)
     - 7
     -
   * - P·v (the three terms that S reads first) and S
     - 8, 9
     -
   * - 1/S for four lanes, one a cycle (lane i at 10+i, r at 17+i)
     - 10 to 19
     -
   * - ``we`` products, then four ``ww`` entries, on multipliers 0 and 1
     - 10 to 19
     - 10 to 19
   * - the other five ``ww`` entries, on multiplier 2
     - 10 to 19
     - 10 to 19
   * - taps: six products after 1/S, add
     - 20 to 24
     - 20, 21
   * - write taps (ready for the next symbol at cycle 26)
     - 25
     -
   * - covariance: nine products after 1/S, update
     - 22 to 28
     - 22 to 24
   * - total to updated taps (limit 28)
     - 26
     -

The totals of the three sizes, each also measured by the partition bench:

.. list-table::
   :header-rows: 1

   * - LANE_MULTIPLIERS
     - 1
     - 2
     - 3
   * - squared errors done (E)
     - 7
     - 5
     - 5
   * - taps ready for the next symbol
     - 37
     - 27
     - 26
   * - covariance final
     - 60
     - 37
     - 29
   * - next exchange (SYMBOL_CYCLES + E + 2)
     - 73
     - 39
     - 35

Register port
-------------

The register file lives in the ``clk`` domain. The ``reg_clk`` front end
captures address, direction and write data when it takes a request and holds
them, without reset, until the request is released. The request crosses to
``clk`` and the acknowledge back through two-flop synchronizers. The
acknowledge synchronizer in the ``reg_clk`` domain resets to 1, so after
``reg_rst_n`` the front end waits until the ``clk`` side has dropped any old
acknowledge before it takes a new request. The ``clk`` side acts on a
rising request only, and after an access it waits for the request to fall
before it takes another.

A reset of ``rst_n`` alone clears the ``clk`` side in the middle of any
access, and an acknowledge may still be on its way back. The front end
counts the synchronized acknowledge for ``csr_ack`` only once ``rst_n`` has
been released for three ``reg_clk`` edges (its ``reg_clk`` synchronizer and
one more register), one edge more than the acknowledge takes to cross, and
takes no request before then. It lowers its request as soon as it counts
the acknowledge, and lowers a request that the reset cut off, which it then
takes again from the pins. The ``clk`` side's request synchronizer and its
last-request register both reset to 1, so after a reset it runs only a
request that rises again, never one that was already high, however slow
``reg_clk`` is and however short the reset. An acknowledged access therefore never runs twice,
and no late acknowledge of a rerun can answer the next request.
The ``clk`` side's read data is not reset by ``rst_n``, and whether an
access is taken again after the reset depends on ``csr_ack`` alone, so a
reset asserted at a ``reg_clk`` edge can only decide whether the access
counts as acknowledged or as cut off.
``csr_rdata`` is loaded on every edge at which the synchronized acknowledge
is high and the request is not yet acknowledged, with no reset qualifier,
so a reset asserted between edges cannot split the load from ``csr_ack``.
Read data then stands for at least two ``reg_clk`` periods before it is
captured.

Floorplan
---------

The die is a rectangle of about 2:1. The four partitions stand in a row
along the north side with channels of at most 30 um between them, and a
strip along the south side holds the top-level logic, so all traffic
between levels crosses each partition's south edge. Each partition and the
top's strip are sized from the synthesized cell area at 52% utilization
(standard-cell area over core area less SRAM area), after the growth that
scan, repair, the clock tree and hold buffers bring. That growth is 1.42 in
a partition, as measured from synthesis to the final database of flow-P18,
and 2.0 at the top, whose repair buffers its long runs across the strip. A
partition with its channel is 27 TopMetal1 strap pitches wide (1,296 um).
Both 26 and 27 pitches keep the die within 0.1 of 2:1 (1.93:1 and 2.08:1),
and 27 gives the shorter partition, so the lanes' runs between the tap
memory and the lower SRAMs are shorter. The partition's height follows
from its area, and the strip's height follows from the top's area over the
die's width.

Inside a partition, from north to south: the tap memory (R0, pins facing
south), the lane band, the covariance memory (MX, pins facing north), the
decision memory (R0, pins facing south) and the south band. The south band
holds every partition pin and most port registers. The lanes, the
sequencer, compare-select, the reciprocal unit, the queues and the
traceback are placed by the timing-driven placer, in the lane band and the
south band, and no cell is placed beside the covariance and decision
memories. Each SRAM's output registers are held at its DOUT pins. The
configuration registers (R, its floor, Q and the initial state, 95 in all)
are held in the rows above the covariance memory's output registers,
because every lane reads them, and their pins reach them through a side
channel within the 2.857 ns that the partition keeps of each port's
period. The traceback's 48 registers are held in the rows under the
decision memory's output registers, so that its clock gate and its whole
clock branch stay in the south band. The drivers of the decision memory's inputs, which come from the
lane band round the SRAM stack, are strengthened on the global routes
until their slew is under 0.4 ns, and an input that the stronger driver
takes under the hold margin gets a delay cell in front of its pin. The two-port SRAM
is 702.83 um wide and 136.97 um high, so the three of them take 411 um of
the partition's height.

In the strip, the two history SRAMs (596.48 um by 118.78 um) lie along the
south edge at the west end (MX, pins north) under the matched filter, and
the output buffer SRAM lies along the south edge at the east end under the
merge. Samples enter on the west edge, bits leave on the east edge, and the
register port, clocks, resets and test pins are on the south edge.

The router's antenna check cannot see the gates inside an SRAM or behind a
partition's pins, so diodes are placed before global routing. At both
levels a diode stands beside every SRAM input that logic drives and beside
every gate that an input port drives. At the top a diode also stands beside
every partition input and beside every gate that a partition output
drives. The streams are then checked with the kit's antenna deck changed so
that a diode counts only from the metal layer at which it joins the gate
(``make antenna-gds-mlsd_partition`` and ``antenna-gds-mlsd``), because the
deck as issued counts a diode that only a higher metal joins.

Clocks and test
---------------

Insertion delay at the slow corner is at most 5.1 ns from ``clk`` to every
register and SRAM clock pin and at most 2.7 ns from a partition's clock pin,
and the skew over all of them is at most 0.7 ns. The top's budget to the
partition clock pins is 2.4 ns, and the top's own sinks are delayed to match
the partitions' registers. The clock-tree stage matches them on estimated
wires, and the first ECO round matches them again on the extracted ones,
with whole delay buffers of about 0.1 ns at the root of each group of
sinks. Each SRAM clock pin is driven from the same
branch as its DOUT registers and never arrives after them. It is then
delayed by buffers beside its pins while it stays 0.05 ns (partition) or
0.15 ns (top) ahead of its first register on the tree's estimate, because
an SRAM clocked far ahead sets the earliest sink of the hierarchy. The tree uses
only the kit's clock buffers and inverters above the weakest drive, with at
most 8 loads a driver.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from
``scan_en``) gate each lane, the reciprocal unit, the traceback and the
matched filter when idle. Full scan has 20 chains, 4 in each partition and
4 at the top, with no chain mixing the clock domains or ending on a
synchronizer's first stage.

Power
-----

Signals route on Metal1 to Metal5, grids use Metal5 and TopMetal1, and
TopMetal2 is the chip's. Metal1 and Metal5 both run horizontally, so each
grid has vertical TopMetal1 straps joined to its Metal5 straps and rails. A
partition's supply pins are its TopMetal1 straps, and the top's TopMetal1
straps run the full die height on the same pitch and offset, so they lie on
the partitions' pins. Metal5 straps also cross the SRAMs' vertical Metal4
supply pins. Each rail joins every strap of its net through a via stack two
cuts wide. A stack as wide as the strap would take nine Metal2 and ten
Metal4 tracks at every rail, and the vertical layers are what the lanes run
short of. Static IR drop is at most 3% a rail in all, shared as 2.0%
inside a partition and 1.0% at the top.
