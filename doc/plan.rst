Canal-RMF specification
=======================

Canal-RMF is the near-field range-migration focuser of a forward-looking
imaging sonar. It takes one range window of element spectra at a time (64
elements by 32 frequency bins of 16-bit I/Q), focuses it at up to 16 range
slices, and sends one image line of 64 beam magnitudes for each slice. It runs
on clk_core at 135 MHz in IHP SG13G2, with a register port on its own clock.

This document is the specification. It fixes the data flow, every number
format, every stage count on the latency path, the clocks and resets, the
floorplan and the budgets. The ports and registers are specified in
:doc:`interface`, and the results of the design review are in
:doc:`design_review`. The bit-exact reference model in ``model/`` implements
every formula below and is the arbiter wherever this text and the RTL differ.

Data flow
---------

A window arrives element-major on the spectral stream: element 0 bins 0 to 31,
then element 1, and so on, 2,048 samples with the start-of-window flag on the
first. Partition p (0 to 3) takes bins 8p to 8p+7 and stores 512 samples of
the window in its ping memory. Each ping memory holds two windows, so one
window fills while the previous one is focused.

Focusing runs bin by bin. For one slice and one local bin, every partition
reads the 64 element samples of that bin in element order, one a cycle,
multiplies each by its focusing phasor, and feeds a 64-point FFT across
elements. A slice is 8 local bins, so 512 cycles. The four partitions run the
same local bin in lockstep, so their four beam streams reach the top on the
same cycle. The top adds them, accumulates the 8 bins of the slice for each
beam, and after the last bin reads the line out, converts it to magnitudes
and sends it.

.. list-table:: Rates
   :header-rows: 1

   * - quantity
     - value
   * - clk_core
     - 135 MHz (7.407 ns)
   * - one local bin in one partition
     - 64 cycles
   * - one slice
     - 512 cycles
   * - one window of 16 slices
     - 8,192 cycles
   * - spectral input, average rate that the block absorbs
     - 1 sample every 4 cycles (2,048 samples in 8,192 cycles)
   * - internal precision W
     - 11 bits (``rmf_pkg::W``), set after trial synthesis
   * - phase words
     - 28-bit fraction of a turn, wrapping

Focusing phase
--------------

The phase of element e in bin b at slice range r, in turns, is the Fresnel
quadratic term plus the range phase::

    phi(e) = q_b (e - 31.5)^2 + p_b,   q_b = k_b (d^2/2) / r,   p_b = 2 k_b r

k_b is the wavenumber of bin b in cycles per metre and d the element pitch.
Successive differences give a second-order recurrence that the partition
evaluates one step a cycle::

    phi(e+1)   = phi(e) + delta(e)
    delta(e+1) = delta(e) + delta2

with the seeds phi(0) = 992.25 q_b + p_b, delta(0) = -62 q_b and
delta2 = 2 q_b, all modulo one turn. Wrapping fixed point is exact modulo one
turn, so the error comes only from the quantization of the reciprocal, of T
and of q_b, and from the rounding of the seeds.

Each seed is rounded to 2^-28 turn, an error of at most 2^-29, and the error
of phi(e) grows as 1 + e + e(e-1)/2 times that. At e = 63 this is
2,017 x 2^-29, about 2^-18 turn. T is within three LSBs, which at the largest
wavenumber gives up to 3 x 2^-26 turn in q_b and, through the factor 992.25,
2^-14.5 turn in phi. The model finds the worst case over the register ranges
at 2^-14.4 turn, and 2^-18 at the reset values. The target is 2^-W turn, at
most 2^-13, so 28 bits meet it at every allowed W. With 24 bits the seed
rounding alone reaches 2^-14, too close to the 2^-(W+2) resolution of the
sine and cosine generator.

The precision W was planned at 12 bits, with 11 to 13 allowed. The first
synthesis of the partition with the flow's script gave 19,772 cells without
buffers at W = 11, 21,534 at W = 12 and 25,501 at W = 13, against the
planned 20,000, so W is 11. The point-target check of the model (test_model)
focuses into one beam, with every other beam under 1% of the peak, at each allowed W.

Number formats
--------------

All values are two's complement where signed. Qm.f has m integer bits,
sign included, and f fraction bits. ``>>>`` is an arithmetic shift right
(floor), ``>>`` a logical one.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - where
   * - spectral sample, I and Q
     - Q1.15, 16 bits each
     - sp_data, ping memory, multiplier input
   * - phase, delta, delta2
     - unsigned 28-bit fraction of a turn, wrapping
     - seeds, rmf_phase
   * - phasor cos and sin
     - Q1.(W-1), W bits, amplitude just below one
     - rmf_sincos output
   * - focused sample, FFT data, beams
     - Q2.(W-2), W bits (one guard bit)
     - rmf_cmul output, rmf_fft64, bm_re and bm_im
   * - twiddle factors
     - Q1.(W-1), W bits, amplitude 2^(W-1) - 1
     - rmf_fft64
   * - beam sums
     - integer in beam LSBs, W+5 bits, sign-extended to 32 bits
     - accumulator macros
   * - magnitude
     - unsigned 16 bits, about 46,340 at most
     - img_data

A complex value of full-scale components can reach the square root of two
times full scale. The multiplier output therefore keeps one guard bit, so that
every complex magnitude fits, and the 1/2 scaling of every FFT stage keeps that
bound through the twiddle multiplies. The model asserts that no value on the
way overflows its format.

Coefficient unit
----------------

The coefficient unit (rmf_coef) computes, for each slice, the slice range and
its reciprocal, and for each bin the three seeds. All of it is integer
arithmetic on the raw register fields of :doc:`interface`:

.. list-table::
   :header-rows: 1

   * - field
     - register
     - LSB
   * - P
     - PITCH2[23:0]
     - 2^-36 m^2
   * - K0, KS
     - WAVENUM0[23:0], WAVESTEP[23:0]
     - 2^-14 cycles/m
   * - R0, RS
     - RANGE_START[23:0], RANGE_STEP[23:0]
     - 2^-16 m
   * - NS
     - SLICES[4:0]
     - slices per window, 1 to 16

For slice s (0 to NS-1)::

    R   = R0 + s * RS                       28 bits, 2^-16 m
    R   = 2^14 if R < 2^14                  0.25 m minimum, sets STATUS.RANGE_ERR
    INV = floor(2^44 / R)                   1/r in 2^-28 per metre, at most 2^30
    T   = floor(P * INV / 2^23)             31 bits

For bin b (0 to 31), which goes to partition b >> 3 as local bin b & 7::

    KB  = K0 + b * KS                       29 bits, 2^-14 cycles/m
    QF  = floor(KB * T / 2^15) mod 2^42     q_b in 2^-40 turn, modulo 4 turns
    PF  = (2 * KB * R) mod 2^30             p_b in 2^-30 turn
    PHI = (floor(3969 * QF / 4) + PF * 2^10) mod 2^40
    D0  = (-62 * QF) mod 2^40
    D2  = (2 * QF) mod 2^40
    seed = floor((X + 2^11) / 2^12) mod 2^28    for X in PHI, D0, D2

QF is kept modulo 4 turns because 992.25 q_b needs q_b modulo 4 turns.

The unit does not multiply for each bin. Because KB grows by KS from bin to
bin, it forms four products once a slice (K0*T, KS*T, K0*R and KS*R) and
steps through the bins by addition, which gives exactly the products of the
formulas above. With P*INV that is five products a slice, which an iterative
shift-and-add multiplier serves, beside an iterative divider for INV. Both
finish in under 200 of the slice's 512 cycles. The floors and modulo
operations only drop bits, so the running sums need only their low 57 bits
for QF and their low 29 bits for PF.

The unit works ahead of the partitions. It prepares the range, INV and T of
slice s+1 while slice s is focused, and the seeds of the next bin while the
current bin is read. It prepares a window's first slice as soon as two things
hold: the window's start-of-window sample has been accepted, and the running
window, if any, has started its last slice. Windows therefore follow each
other without a gap.

Configuration
^^^^^^^^^^^^^

Each window is focused with one set of the six configuration fields (P, K0,
KS, R0, RS, NS). The set is sampled from the register file in the cycle in
which the window's start-of-window sample is accepted on the spectral port,
and it travels with the window until its last line has been sent. It covers
the reciprocal of every slice, the seeds of every bin and the slice count.

It follows that a register write acknowledged on the register port before the
start-of-window sample is accepted applies to that window, and a write whose
request is raised after that sample is accepted applies from the next window
on. A write whose request is raised before the sample and acknowledged after
it can apply to either, because the register file changes a few clk_reg
cycles before reg_ack rises.

Up to three sampled sets wait for focusing: two windows complete in their
banks and the next window, whose first samples are in the input FIFO. A
window that a mid-window start-of-window flag cuts short is dropped, and the
window that the flag starts keeps the set sampled at the first flag.
CTRL.ENABLE is not part of the set. It is read each time the sequencer is
about to start focusing a complete window.

Partition
---------

Ping memory
^^^^^^^^^^^

rmf_ping holds four single-port 256x32 macros as two banks of two. Bank b is
macros 2b and 2b+1. Within a bank the 9-bit word address is
{local bin[2:0], element[5:0]}. Local bins 0 to 3 lie in the first macro and 4
to 7 in the second, so the top address bit selects the macro. The word holds
I in [31:16] and Q in [15:0], as on sp_data. Fill and focus always use
different banks, so a macro sees either a write or a read in a cycle, never
both. The read data go straight into a register at the macro pins.

Phase accumulation
^^^^^^^^^^^^^^^^^^

rmf_phase holds three shadow seed registers that cf_en, cf_sel and cf_data
load (sel 0 phi(0), 1 delta(0), 2 delta2, 3 ignored). One cycle after the
partition registers ctl_go, phase and delta load the shadow values, and from
the next cycle they follow the recurrence once a cycle for 63 steps. The
recurrence is a loop and cannot be pipelined, so it is a 28-bit add with a
load multiplexer and nothing else between its registers. The shadow may be
written again from the cycle after the load.

Sine and cosine
^^^^^^^^^^^^^^^

rmf_sincos computes the phasor (cos 2 pi phi, sin 2 pi phi) from the top W+2
bits of the phase by a rotation CORDIC of N = W+2 iterations, two a cycle.
Let theta = phase[27:26-W], quadrant = theta[W+1:W] and a = theta[W-1:0].
The internal x and y are signed W+4 bits, z is signed W+4 bits in units of
2^-(W+4) turn::

    x = X0, y = 0, z = a << 2
    for i in 0 .. N-1:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    c = (x + 4) >>> 3,  s = (y + 4) >>> 3
    quadrant 0: (c, s)   1: (-s, c)   2: (-c, -s)   3: (s, -c)

ATAN[i] = floor(atan(2^-i) / (2 pi) x 2^(W+4) + 1/2) and
X0 = floor((2^(W-1) - 1) x 8 / K_N), with K_N = prod sqrt(1 + 2^-2i) over the
N iterations. No output over all 2^(W+2) phases then exceeds 2^(W-1) - 1 in
magnitude, so the amplitude is just below one and cos(0) is representable.
Note that the phasor at phase 0 is not exactly (2^(W-1) - 1, 0) at every W
(at W = 13 it is (4095, 1)). The tables for W = 11, 12 and 13
are generated by the model into ``rtl/rmf_tables_pkg.sv``.

The sine and cosine pipeline starts early enough that the phasor of element e
reaches the multiplier in the same cycle as the sample of element e, so it
adds nothing to the latency.

Complex multiply
^^^^^^^^^^^^^^^^

rmf_cmul multiplies the sample (I, Q) by the phasor (c, s) with four
multipliers, each followed by a register::

    re = (I*c - Q*s + 2^15) >>> 16
    im = (I*s + Q*c + 2^15) >>> 16

The result is Q2.(W-2) with one guard bit. It takes three cycles: the choice
of the read macro, the products, and the rounded sums. The read data register
of each macro sits at its pins, so the choice among them needs a register of
its own ahead of the multipliers.

FFT
^^^

rmf_fft64 is a 64-point radix-2^2 single-path delay feedback FFT,
decimation in frequency, natural input order (element 0 first) and
bit-reversed output order. It computes X[k] = (1/64) sum x[n] W64^(nk) with
W64 = exp(-2 pi j / 64). As a sequence of operations on the 64 values of a
frame, with all arithmetic on the W-bit real and imaginary parts:

1. BF1, span 32: for n < 32, y[n] = (x[n] + x[n+32]) >>> 1 and
   y[n+32] = (x[n] - x[n+32]) >>> 1.
2. For n = 48 to 63, y[n] = -j y[n], that is (re, im) becomes (im, -re).
3. BF2, span 16, in each half: z[n] = (y[n] + y[n+16]) >>> 1 and
   z[n+16] = (y[n] - y[n+16]) >>> 1 for n mod 32 < 16.
4. Twiddle: z[n] = z[n] x TW64[m t] for group g = n >> 4, m = n mod 16 and
   t = 0, 2, 1, 3 for g = 0, 1, 2, 3.
5. Steps 1 to 4 again inside each group of 16, with span 8, -j on positions
   12 to 15 of each group, span 4, and twiddle TW64[4 m t] with
   m = n mod 4 and t = 0, 2, 1, 3 for each quarter of the group.
6. Inside each group of 4: span 2, -j on position 3, span 1.

The value at position p leaves in time slot p of the frame and is beam
bitrev6(p). A twiddle multiply of (a, b) by TW = (c, d) is::

    re = (a*c - b*d + 2^(W-2)) >>> (W-1)
    im = (a*d + b*c + 2^(W-2)) >>> (W-1)

with TW64[t] = (floor(A cos(2 pi t/64) + 1/2), floor(-A sin(2 pi t/64) + 1/2))
and A = 2^(W-1) - 1. The table is generated with the others. TW64[0] is
(A, 0), which is not an identity: it shrinks large values by one LSB, so every
position of a frame goes through the twiddle multiplier, exponent 0 included.

The floor of every butterfly shift biases each result by half an LSB on
average. Over six stages and 32 bins this adds up to about -32 LSB per
component of a beam sum, so beams with no signal read about 40 to 90 on
img_data. That is about 57 dB under the largest magnitude, and the reference model
has the same bias.

The FFT has 10 pipeline registers in addition to its delay lines: one after
each of the six butterflies and two in each twiddle multiplier. The last
output of a frame therefore leaves 63 + 10 = 73 cycles after its last input.
The delay lines shift whenever data are in flight, so the FFT drains a frame
without waiting for the next one, and a frame can start in any cycle after
the previous frame's last input.

Partition ports
^^^^^^^^^^^^^^^

Every partition port is registered on the partition side: inputs go into a
register as they enter, and outputs leave from one. rst_core_n clears the
output registers asynchronously, so every output reads 0 from the assertion
of the reset until the first beam after its release.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - wr_en, wr_bank, wr_addr[8:0], wr_data[31:0]
     - in
     - one sample into the fill bank at {local bin, element}
   * - cf_en, cf_sel[1:0], cf_data[27:0]
     - in
     - one seed of the next bin into the shadow register cf_sel
   * - ctl_go, ctl_bank, ctl_bin[2:0]
     - in
     - start one local bin of 64 reads from bank ctl_bank
   * - bm_valid, bm_last, bm_beam[5:0], bm_re[W-1:0], bm_im[W-1:0]
     - out
     - FFT output, one beam a cycle
   * - clk_core, rst_core_n, scan_en, test_mode, scan_in[3:0], scan_out[3:0]
     - in, out
     - clock, synchronized reset, test

The partition reads element e of the bin at a fixed delay of at most 12
cycles plus e after the edge at which it registers ctl_go, so the last read
of a bin is done 78 cycles after that edge at the latest. ctl_go pulses for
one cycle, at most once every 64 cycles. The top shares cf_sel and cf_data
among the partitions and gives each its own cf_en. It writes the seeds of the
next bin only after the ctl_go of the current bin, and all three before the
next ctl_go. bm_valid is high for the 64 beams of each frame, bm_beam gives
the beam number, and bm_last is high on the 64 beams of local bin 7, the
slice's last bin. test_mode has no use inside the partition. It stays a port
so that the partition and the top have the same test interface.

Top
---

Spectral input
^^^^^^^^^^^^^^

rmf_input has an 8-sample FIFO behind sp_valid and sp_ready. From each
start-of-window flag it counts element and bin and writes each sample into the
fill bank of partition bin >> 3 at {bin & 7, element}. Each bank is free,
filling, full or focused. A start-of-window sample at the head of the FIFO
takes the free bank, and waits there while no bank is free. The FIFO covers
the few cycles in which a bank passes from focusing back to filling: at
exactly one sample every four cycles the focus of window k ends only a few
cycles before window k+2 needs its bank, and eight samples cover 32 cycles of
turnaround. The error cases are in :doc:`interface`.

Sequencer
^^^^^^^^^

rmf_seq starts focusing the oldest full bank when CTRL.ENABLE is set and the
coefficient unit has its first slice ready. It issues one local bin at a time
to all four partitions (ctl_go with ctl_bank and ctl_bin), at most one every 64
cycles, each when the coefficient unit has written its seeds. It issues the
first bin of a slice only when the line FIFO has room for every word of the
previous line that has not yet been written into it, words in the magnitude
and packing stages included. In normal operation it never waits. It frees the
bank to the input 80 cycles after the ctl_go of the window's last bin, which
is after that bin's last read.

Beam accumulator
^^^^^^^^^^^^^^^^

rmf_accum adds the four beam streams and accumulates each beam over the 8
bins of the slice in the I and Q two-port macros, at word address
{bank, beam}. Port A reads and port B writes. Bin 0 writes the sum without
reading, and bins 1 to 7 read, add and write back three cycles later. The same
beam comes back 64 cycles later, so a read never meets a pending write. The
bank is a flag that toggles after the last bin of every slice. It is never
cleared at a window boundary, because with an odd number of slices two
consecutive slices would otherwise share a bank.

Port A is free for exactly the 64 cycles in which bin 0 of the next slice
flows. The readout starts on the first of them, right after the last bin-7
read, and reads beams 0 to 63 in natural order, one a cycle from both macros.
Every final write lands before the readout reaches its beam (the last three
writes are beams 47, 31 and 63, which are read 45, 30 and 61 cycles later).
When the sequencer is waiting, no bin flows and the readout goes at the pace
at which the line FIFO has room, one word for every two beams.

Magnitude
^^^^^^^^^

rmf_mag computes sqrt(I^2 + Q^2) of each beam sum by a vectoring CORDIC of 10
iterations, two a cycle, then corrects the gain and scales. With
S = W+5 and signed internal width S+5::

    x = |SI| << 2,  y = SQ << 2
    for i in 0 .. 9:
        if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
        else:       x, y = x - (y >>> i), y + (x >>> i)
    M   = (x * KINV) >> 16,   KINV = floor(2^16 / K_10 + 1/2)
    mag = (M + 2^(W-11)) >> (W-10)

The scaling makes the output independent of W. The largest beam sum is 32
times the square root of two times 2^(W-2) beam LSBs, which gives a
magnitude of about 46,340 at every allowed W (the model reaches 46,342 at
W = 11 through the gain rounding), so the result always fits 16 bits and needs
no saturation. The model asserts the bound.

It takes 7 cycles: the absolute value with the first two iterations, four
more cycles of iterations, and two cycles for the gain multiply and the
scaling.

Image output
^^^^^^^^^^^^

rmf_output packs beams 2k and 2k+1 into word k of the line (beam 2k in
[15:0]), and holds 32 words with their flags in the line FIFO.

Latency
-------

A slice's image line must start leaving within 100 cycles of its last
ping-memory read. The count runs from the clock edge at which the macro takes
the address of the slice's last read to the first edge at which img_valid is
high with the line's first word.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - running total
   * - read data registered at the macro
     - 1
     - 1
   * - complex multiply and rounding
     - 3
     - 4
   * - FFT, last input to last output (63 + 10 registers)
     - 73
     - 77
   * - partition output register, top input register
     - 2
     - 79
   * - read of the last beam issued, port A free from the next cycle
     - 1
     - 80
   * - readout of beams 0 and 1, read data of beam 1 registered
     - 3
     - 83
   * - magnitude
     - 7
     - 90
   * - pack two beams, line FIFO output register
     - 2
     - 92
   * - first edge that samples img_valid high
     - 1
     - 93

Seven cycles are left. Every stage added on this path costs one of them. An
assertion in rmf_top measures the figure in every bench run and fails above
100. It judges every line that is alone in flight and not held up by
img_ready, because a stalled output delays a line by as long as the detector
waits, and the limit does not apply there.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk_core
     - 7.407 ns (135 MHz)
     - everything but the register port handshake
   * - clk_reg
     - 40 ns (25 MHz), asynchronous to clk_core
     - register port capture and acknowledge

Each domain has its own active-low reset, rst_core_n and rst_reg_n. Each is
asserted asynchronously and released through a two-flop synchronizer of its
own domain. The partitions take their rst_core_n from the top's synchronizer.
rst_core_n also reaches the clk_reg domain through a two-flop synchronizer
that carries both edges, so that it clears the request and acknowledge flops
through their D inputs. reg_ack therefore changes asynchronously only when
rst_reg_n clears it.

The register file lies in the clk_core domain. reg_we, reg_addr and reg_wdata
are captured in clk_reg when a request starts, and they have no reset, so a
clk_reg reset cannot change them while the core takes them. The captured
request crosses into clk_core through a two-flop synchronizer, and the core
takes address and data as a qualified crossing. The core's done level crosses
back the same way, and reg_rdata comes from a clk_reg register that is loaded
before reg_ack rises. What a reset of each domain alone does to a transfer in
flight is specified in :doc:`interface`.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clk_core
     - clk_reg
     - held
   * - func
     - 7.407 ns
     - 40 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - 40 ns
     - 40 ns
     - scan_en = 1, test_mode = 1

Every flop is a scan flop (sg13g2_sdfrbp_1). Clock gates are sg13g2_slgcp_1
behind rmf_clock_gate, with the test enable on scan_en. The RTL uses them for
the FFT delay lines, the ping-memory registers, the phase and seed registers
and the line FIFO. In test mode the reset synchronizers are bypassed, so the
reset pins control every flop. Each partition has 4 chains and the top 4 of
its own, three on clk_core and one on clk_reg, with a lockup latch where a
chain changes clock. No chain ends on a synchronizer's first stage.

Levels
------

There are two levels: the partition rmf_part, hardened once and placed four
times, and the top rmf_top. Every partition port is registered on the
partition side, so the top sees flop-to-flop paths across the boundary.
rmf_top instantiates rmf_part as u_part0 to u_part3, with no parameter
override. W is a package constant.

Floorplan
---------

The top is about 3,060 um by 2,040 um (1.5:1, long side east-west). The
partitions sit in two rows with a horizontal band between them that holds the
top's logic and its two macros. Data enter the band from the west, go north
and south into the partitions, come back as beams to the accumulator at the
centre, and leave at the east edge as image lines::

     north edge: clk_core clk_reg rst_* reg_* scan_* test_mode (near the centre)
     +----------------------------+ +----------------------------+
     | P0 (R0)                    | | P1 (MY)                    |
     |                   pins ->  |c|  <- pins                   |
     +----------------------------+h+----------------------------+
     | input  coef  [ I macro ]  accum, seq,  [ Q macro ]  mag  |
     | FIFO   regs    pins south   regs        pins south   FIFO |
     +----------------------------+ +----------------------------+
     |                   pins ->  |c|  <- pins                   |
     | P2 (MX)                    |h| P3 (R180)                  |
     +----------------------------+ +----------------------------+
     west: sp_*                                      east: img_*

The vertical channel between partitions is 40 um and carries the clock trunk,
the resets and the register port from the north edge to the band. The band is
about 330 um high. Each partition has its pins on the edge that faces the
band, grouped within about 250 um of the centre channel, so the four beam
buses are short and alike. The centre of the band, about 500 um wide under
the channel and the four pin groups, holds no macro and holds the
accumulator's adders and control. The I macro lies west of it and the Q macro
east of it, each against the band's north side with its pins facing south.
The macros block Metal1 to Metal4, Metal5 runs east-west and TopMetal1
north-south, so no bus has to cross a macro.

Inside a partition (its own frame, pin edge south), the four ping macros form
a 2 by 2 block at the north edge. The upper pair has its pins facing south
and the lower pair is mirrored with its pins facing north, both facing a
channel of about 50 um that holds the read registers and write drivers. Phase,
sine and cosine and multiply lie below the macro block, and the FFT lies along
the pin edge. A partition was about 1,470 um by 840 um until RTL freeze,
when 52% starting utilization fixed its outline at 1,395.84 um by 805.98 um.

Power
^^^^^

The partition has Metal1 rails, Metal5 stripes that cross the macros' Metal4
supply pins, TopMetal1 straps, and its supply pins on TopMetal1. The top has
Metal1 rails in the band, TopMetal1 straps, and TopMetal2 straps over the
whole die, joined to the partitions' TopMetal1 pins. The 3% static drop per
rail is shared out as 1.5% to each level, since the drops of the levels add.

Clock tree
^^^^^^^^^^

The insertion limit is 5.1 ns from the block pin to any flop or macro through
the hierarchy, and the skew limit 0.7 ns. The plan is about 1.0 ns from the
pin to the band centre, 0.2 ns to the partition pins, about 1.8 ns inside a
partition, and the top's own sinks balanced to the partition flops. The top's
tree treats each partition clock pin as a sink with the partition's measured
insertion, and then delays the pins so that the partitions' registers come
after the top's on average, as described below (in run base-top-7 by
0.022 ns at the slow corner, 0.058 ns at the typical and 0.050 ns at the
fast). Port registers are clocked within 300 ps of the mean arrival
(500 ps with macros), because the port budgets count from the mean.

A partition clocks its SRAMs 0.4 ns ahead of its mean register arrival,
because their read data take 5.4 ns, and gives each SRAM clock pin a leaf
buffer of its own beside it (:doc:`flow`, section Clock tree). Its own
sinks therefore spread over about 0.6 ns at the slow corner, and every
sink of the top must fall inside the window that this leaves within the
skew limit: no earlier than the partitions' latest register less 0.7 ns,
and no later than their earliest SRAM plus 0.7 ns. The top delays each
partition's clock pin by a chain of sg13g2_buf_8 beside the pin, of equal
length at all four, lengthened until the estimate reads the pins
``cts_block_clock_delay`` (0.01 ns) later, which gives one buffer a pin
(the estimate of run base-top-7 reads the pins at 1.268 to 1.273 ns
before it and at 1.313 ns after).

In run base-top-7 at the slow corner the partitions' SRAM clock pins lie
from 2.446 ns to 2.476 ns and their registers from 2.632 ns to 3.037 ns,
so the window for the top's sinks runs from 2.337 ns to
3.146 ns. The top's sinks lie from 2.573 ns to 3.017 ns, 0.236 ns inside
the window's start and 0.129 ns inside its end, and the skew through the
hierarchy, 0.591 ns, is the partitions' own spread (from u_part3's
earliest SRAM to u_part0's latest register).

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a late fix can be made in metal
alone (:doc:`eco`, section Metal-only ECO). They are placed in groups of
one mix, chosen for the fixes that this block is likely to need: decode and
flag terms of the register file and the sequencer, an inverted or muxed
control bit, and a new one-bit register.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_inv_2, sg13g2_buf_2
     - 1 each
     - inversion, and a buffer for a longer new wire
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - decode and flag terms
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - an OR or AND of a new term into an existing next state
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - a selected or compared bit
   * - sg13g2_sdfrbp_1
     - 1
     - a register on clk_core
   * - sg13g2_tielo, sg13g2_tiehi
     - 2 and 1
     - the inputs, at most 8 on each tie (the Liberty fanout limit)

A group is 14 cells, 190.5 um^2, on two rows of 25.9 um in the partition
and on three rows of 18.2 um at the top, where a group must fit the 19.68 um
rows of the channels between the partitions. The flop's reset
and seven gate inputs hang on the high tie, the other 15 inputs on the two
low ties.

Every standard cell must have a group within 150 um, so that a new gate
can reach its logic with a short wire. The groups stand on a grid of 250 by
165 um over each level's core, which puts every point within
sqrt(125^2 + 82.5^2) = 149.8 um of a node. A node gets a group if a cell,
a port, a signal pin of a block or macro, or a point on the straight line
between the driver and a load of a net longer than 150 um lies within
150 um of it at global placement, at the free row space nearest to it
within half the smaller pitch. The pins and the long nets count because
repair buffers such nets in the channels and strips where global placement
put no cell: in run base-top-1, which counted cells and ports alone, the
channel between the north partitions had no group and 107 cells there lay
beyond 150 um of one (up to 760.6 um). A group moved off its node
(by up to 74.8 um in the partition, beside the macros) no longer gives that
bound, so the reach is checked on the placed groups and the final cells:
``scripts/spares/spare_check.py`` measures each cell's distance to the
nearest cell of a group. The partition's core of 1,376
by 782 um holds 6 by 5 nodes, and all 30 get a group: 420 cells, 1.9% of
its other cells. The count follows from the reach and the size from the
mix, so the share comes out above the 1.5% that a group of the plan's size
would give. The top's nodes outside its partitions that see a cell get a
group, as the spare stage's report gives them.

Repair, the tree builder and the antenna repair later put cells where no
node saw one at global placement: repair buffers on nets that run along
the strip north of the partitions or the die's east edge, and a clock
buffer in the channel between the south partitions. Those lay up to
773.5 um from a group with the grid alone (run base-top-4). So the spare
stage then covers the free rows: it samples them every 10 um
(``spare_cover_step``) at each row's middle and, from the lowest open sample, leftmost first, places a
group where it closes most open samples, until every sample lies within
145 um of a group (the reach less half a step, since a cell's centre lies
within half a step of a sample). A covering group holds the mix without
the flop, 13 cells, on a full group's footprint. No register stands in
those strips and channels, and a flop there would need a clock branch of
its own: in trial base-top-c, whose covering groups had their flops, the
tree builder left 37 of them with up to 0.721 ns of clock slew, and the
post-route repair's clock buffers then broke hold (-0.229 ns) and the skew
limit (0.915 ns). The partition's grid groups already cover its rows, so
it gets no covering group. The top gets 30, in the strips along the die's
four edges and in the channel between the south partitions: 74 groups and
1,006 cells, 3.8% of its 26,355 other final cells, and its farthest final
cell (_31267_) lies 134.4 um from a group (run base-top-6, and the same on
eco2-w). The partition's farthest final cell lies 137.3 um from a group
(run base-part-3). In run base-top-k every register of the top lay within
136.5 um of a spare flop, but nine repair buffers in the strips lay up to
778.8 um from one, so a fix there that needs a new register takes its flop
from a grid group at that distance. These distances to the spare flops
were not measured on base-top-6.

A wire of 150 um, or 212 um routed around a corner, on Metal2 has 34 fF and
96 ohm at the slow corner with the flow's per-layer values. An
sg13g2_and2_1 drives it with a pin load in 0.353 ns (slew 0.248 ns), from
a 0.2 ns input, and the wire itself adds about 2 ps. A clk_core path of
7.407 ns with a few gates of slack takes it unbuffered.

The spare flop is on the clock tree and in a scan chain from the start.
The scan stage stitches it into a chain by location. Its clock pin is on
clk_core. A flop with a register within 60 um of it at placement is taken
off before the tree is built and hung afterwards on the tree net whose
arrival at the slow corner is nearest the mean register arrival (distance
counting at 1 ps/um), as the SRAMs are with their lead; if that net's
driver lies more than 60 um away, the flop gets one leaf buffer
(sg13g2_buf_4) beside it, and its net is chosen for the mean less 0.12 ns,
the buffer's delay. A flop with no register near it, in a channel or a
strip, stays on clk_core for the tree builder, since no tree net passes
near it. In run base-top-1 the tree builder clocked every spare flop, gave
those in the north strip a branch of their own, and the latest of them
(spare_38_flop, 3.103 ns) with the top's SRAMs at 2.252 ns set the skew
through the hierarchy to 0.851 ns against 0.7 ns. A spare flop hung at the
mean cannot widen the skew. Hung on the far tree instead, a strip flop read
0.275 ns of clock slew at the typical corner against sign-off's 0.15 ns, or
needed a 966 um wire, so the far ones keep their branches, and the top's
SRAMs lead the mean by 0.2 ns rather than 0.4 ns to leave room for them.
An ECO therefore clocks and scans any spare flop with no change. Its D
input is tied low and its RESET_B high. An ECO breaks both ties and joins
D to the new logic and RESET_B to the nearest net of the synchronized core
reset, in metal alone. The cost is one sink of the tree per grid group, 30 in
the partition against about 3,400 flops (0.9%), and one leaf buffer for
each far flop, whose clock power the run record of the base gives with the
insertion and skew. The other way, a spare clock buffer beside each
flop, would have saved the sinks but an ECO would then change the clock
tree, which the [frozen] check of a metal-only ECO keeps.

Every spare cell is placed and fixed (FIRM) after global placement,
ahead of scan stitching. The gates and tie cells and the tie nets are
marked do-not-touch, so repair, legalization and the tree builder leave
them alone; the flop stays free, because the tree builder must join its
clock pin (a do-not-touch flop stops it). The gates' outputs stay open.
Cell names begin with ``spare_`` and the group number, for example
``spare_07_nand2``. ``scripts/spares/spare_check.py`` checks on the final
database that every spare cell keeps its master, place and orientation,
that every gate input is tied within its group and every output open, that
each flop is on the clk_core tree and in a chain, and that every other cell
lies within 150 um of a group.

A tie connection is drawn by the detailed router. In the partition's
routed base all 90 tie nets run on Metal1, Metal2 and Metal3 with Via1 and
Via2 (``routed.def`` of run base-part-3). An earlier base build routed one
of them also on Metal4. An input tie is therefore broken by cutting a
Metal2 or Metal3 wire and its via, and the new wire runs on Metal2 to
Metal4, so a rewire itself touches Metal1 through Metal4 and Via1 through
Via3. A neighbouring net that must make room is rerouted whole and can
reach Metal5 and Via4; the top metals stay (:doc:`eco`, section Layers touched). The tie cell sits in the group beside its inputs, so that cut is a
few microns from the pin it frees.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - partition cells
     - 20,000, about 3,400 flops, 420,000 um^2 of cells after scan, 198,000 um^2 of macros
   * - top cells
     - 19,000, about 3,400 flops (1,088 in the line FIFO), 193,000 um^2 of macros.
       Planned at 14,000 until the synthesis of run top-route-2 (see Size of the top).
   * - partition core
     - about 1.2 mm^2 at 52%
   * - top die
     - about 6.2 mm^2
   * - ping read path
     - 5.4 ns clock to data plus setup, uncertainty and 5% derate fit 7.407 ns only with the register at the pins
   * - boundary paths
     - flop to flop, up to about 1.6 mm of wire

Size of the top
^^^^^^^^^^^^^^^

The top's own logic was planned at 14,000 cells. Its synthesis in run
top-route-2 gives 18,896 cells (17,564 without buffers, as sign-off counts
them) and 3,377 flops at W = 11, 35% over the plan. No cell was added to
reach a size and no function was cut, so the plan is corrected to 19,000
cells, and with four partitions of 21,756 the block to about 106,000. Area
recovery of the top is deferred until after release 1.0.

Two units take most of the top's cells, the coefficient unit and the
magnitude. The table shares the cells of run top-route-2's flat netlist
(``build/rmf_top/synth.v``) among the units with
``scripts/size/unit_cells.py``. Every flop counts for the unit that its name
places it in, and every other cell is shared equally among the units whose
flops or SRAMs it feeds through logic. The last column is a Yosys ``stat``
per module of the same RTL and synthesis script with the hierarchy kept
(``read_slang --keep-hierarchy`` and ``synth`` without ``-flatten``), which
gives 20,460 cells because logic is no longer optimized across module
boundaries.

.. list-table:: Cells of the top by unit, W = 11
   :header-rows: 1

   * - unit
     - cells, top-route-2
     - flops
     - cells, hierarchy kept
   * - coefficient unit, 57-bit and 29-bit bin sums and bin control
     - 2,169
     - 250
     - 6,882 for the unit's own logic
   * - coefficient unit, slice preparation (range, clamp, product operands
       and buffer)
     - 1,736
     - 340
     -
   * - coefficient unit, seed rounding and writes to the partitions
     - 1,501
     - 49
     -
   * - coefficient unit, configuration queue of two waiting windows
     - 955
     - 254
     -
   * - coefficient unit, multiplier
     - 929
     - 92
     - 811
   * - coefficient unit, divider
     - 500
     - 66
     - 529
   * - **coefficient unit**
     - **7,790**
     - **1,051**
     - **8,222**
   * - magnitude
     - 4,620
     - 238
     - 4,473
   * - line FIFO and packing (rmf_output)
     - 2,529
     - 1,161
     - 3,640
   * - spectral input FIFO and fill (rmf_input)
     - 1,813
     - 352
     - 1,787
   * - register file (rmf_regs)
     - 1,064
     - 254
     - 1,112
   * - beam accumulator (rmf_accum)
     - 900
     - 283
     - 1,016
   * - sequencer, resets and cells that feed no register
     - 180
     - 38
     - 210
   * - **top**
     - **18,896**
     - **3,377**
     - **20,460**

The bin sums hold the low 57 bits of the QF sums and the low 29 bits of the
PF sums with their step registers, stepping across the eight local bins and
the four partitions, and the seed rounding forms floor(3969 QF / 4) and
-62 QF modulo 2^40. With the configuration queue and the divider they take
5,125 cells. The magnitude's 4,620 cells are the vectoring CORDIC on
(W+10)-bit values and its gain multiply.

