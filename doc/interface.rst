Canal-RMF interface
===================

This page specifies what you see at the ports and registers of rmf_top, fully
enough to verify the block from. Number formats and the arithmetic behind the
image are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, 135 MHz
   * - clk_reg
     - in
     - 1
     -
     - north
     - register port clock, 25 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - sp_valid
     - in
     - 1
     - clk_core
     - west
     - spectral sample valid
   * - sp_ready
     - out
     - 1
     - clk_core
     - west
     - the block takes the sample
   * - sp_sow
     - in
     - 1
     - clk_core
     - west
     - start of window, with the window's first sample
   * - sp_data
     - in
     - 32
     - clk_core
     - west
     - I in [31:16], Q in [15:0], Q1.15 each
   * - img_valid
     - out
     - 1
     - clk_core
     - east
     - image word valid
   * - img_ready
     - in
     - 1
     - clk_core
     - east
     - the detector takes the word
   * - img_sow
     - out
     - 1
     - clk_core
     - east
     - first word of a window's first line
   * - img_eol
     - out
     - 1
     - clk_core
     - east
     - last word of every line
   * - img_data
     - out
     - 32
     - clk_core
     - east
     - beam 2k in [15:0], beam 2k+1 in [31:16], unsigned magnitudes
   * - reg_req
     - in
     - 1
     - clk_reg
     - north
     - request, four-phase
   * - reg_we
     - in
     - 1
     - clk_reg
     - north
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - clk_reg
     - north
     - register address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - north
     - acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - north
     - read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in func mode
   * - test_mode
     - in
     - 1
     -
     - north
     - bypasses the reset synchronizers, 0 in func mode
   * - scan_in
     - in
     - 20
     -
     - north
     - scan chain inputs, 4 for each partition and 4 for the top
   * - scan_out
     - out
     - 20
     -
     - north
     - scan chain outputs, 0 in the RTL

Spectral input
--------------

A sample moves in every clk_core cycle in which sp_valid and sp_ready are
both high. sp_data and sp_sow must be stable while sp_valid is high and
sp_ready low, but sp_valid may fall again before the sample moves. A window
is 2,048 samples in element-major order (sample n is element n >> 5, bin
n & 31), and sp_sow is high on the first and low on the others. The rate is
free: the block takes up to one sample a cycle into its 8-sample FIFO and,
in steady state, 2,048 samples in every 8,192 cycles.
sp_ready drops only while the FIFO is full, which happens when no bank is
free for the window at its head (one bank focused and the other full, or
both full).

.. list-table:: Error cases on the spectral input
   :header-rows: 1

   * - case
     - outcome
   * - sp_sow high on a sample of a window that is not complete
     - The partial window is dropped. The sample starts a new window in the
       same bank, which keeps the configuration sampled at the dropped
       window's flag. If the dropped window was still waiting for a bank, the
       new window takes the bank that the dropped window would have taken.
       STATUS.SOW_ERR is set in the cycle in which the sample is accepted.
   * - a sample with sp_sow low while no window is filling (after reset, or
       after the 2,048th sample of a window)
     - The sample is taken and discarded. STATUS.NOSOW_ERR is set in the
       cycle in which the sample is accepted.

Image output
------------

A word moves in every clk_core cycle in which img_valid and img_ready are
both high. img_data, img_sow and img_eol are stable while img_valid is high
and img_ready low. Each slice gives one line of 32 words, word k holding
beams 2k and 2k+1. Beams are the natural indices of the FFT across elements,
so beams 32 to 63 are the negative spatial frequencies and a line is not in
angle order. The lines of a window leave in slice order, lines of
successive windows in window order. With CTRL.ENABLE set and no other window
in flight, the first edge at which img_valid is high with the first word of
a window's first line comes 614 clk_core cycles after the edge that accepts
the window's last sample. img_ready may stay low for any time. The block
then stops focusing at the next slice boundary, loses no word, and
finishes the running line as room appears in the 32-word line FIFO.

Register port
-------------

The port is a four-phase request and acknowledge on clk_reg:

1. The host sets reg_we, reg_addr and, for a write, reg_wdata, and raises
   reg_req. It holds them until reg_ack is high.
2. The block captures reg_we, reg_addr and reg_wdata in the first clk_reg
   cycle in which it sees reg_req high while idle, performs the access in the
   core and raises reg_ack. For a read, reg_rdata is valid while reg_ack is
   high.
3. The host drops reg_req. The block drops reg_ack after it has seen reg_req
   low, and is idle again once the core has seen the request go.

A request whose reg_ack a rising clk_reg edge has seen high is performed
once. It is not captured again, across either reset, until reg_req has
fallen, so you may put the next access on the bus as soon as you see
reg_ack. A request that a reset meets before its reg_ack rises can be
performed both before and after the reset (see Resets).

The inputs are sampled on rising clk_reg edges and have 18 ns of the 40 ns period
outside the block, and outputs are valid 18 ns before the next rising edge. If
you raise reg_req on a clk_reg edge while the port is idle, you see reg_ack
high at the sixth edge after it at the latest. The same holds when you raise
reg_req on the edge at which you see reg_ack low, so an access can start
every 8 clk_reg cycles. After a reset the port is idle from the fifth
clk_reg edge after rst_reg_n rises and from the fourth after rst_core_n
rises, so a request raised earlier is seen acknowledged at the tenth or the
ninth edge after the rise at the latest. After you drop reg_req, you see
reg_ack low at the second edge. clk_reg may stop while reg_req and reg_ack
are low. A core reset during the stop resets the register file as usual, and if rst_core_n is
still low when clk_reg restarts, the port takes it as a pulse that begins at
the restart (see Resets). Only one access is outstanding at a time, so
accesses cannot meet inside the port. An access and the core logic can meet
on one register: see the notes under each register below.

Registers
---------

Addresses are word addresses. Fields not listed read 0 and ignore writes. An
address not in the table reads 0, ignores writes and sets STATUS.ADDR_ERR.
As of release 1.2, a write to a read-only register (ID or LINES) is ignored
and sets STATUS.ADDR_ERR too, so that software learns of the mistake. A read
of ID or LINES sets no flag, and a write to any other register in the table
sets no flag but CFG_ERR, as described in the notes below.

The table is that of release 1.2. The releases differ as follows, and
software tells them apart by ID:

.. list-table:: Releases
   :header-rows: 1

   * - release
     - ID
     - differences from the table
   * - 1.0
     - 0x524D4601
     - No LINES register. An access to 0x09 reads 0, ignores a write and
       sets STATUS.ADDR_ERR, as at any address not in the table. A write to
       ID is ignored and sets no flag.
   * - 1.1
     - 0x524D4602
     - A write to ID or LINES is ignored and sets no flag.
   * - 1.2
     - 0x524D4603
     - None.

Release 1.2 is made from the base design, with spare cells, by a metal-only
change. The base design itself behaves as release 1.1 and reads ID as
0x524D4602.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x524D4603
     - identification word, per release as listed above
   * - 0x01
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE: start focusing complete windows
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x00000000
     - [0] SOW_ERR, [1] NOSOW_ERR, [2] RANGE_ERR, [3] CFG_ERR, [4] ADDR_ERR
       (an access to an address not in the table, or a write to ID or
       LINES), all sticky, cleared by writing 1; [31:16] WINDOWS, read-only
   * - 0x03
     - PITCH2
     - RW
     - 0x000346DC
     - [23:0] d^2/2, LSB 2^-36 m^2 (reset: d = 2.5 mm)
   * - 0x04
     - WAVENUM0
     - RW
     - 0x00320000
     - [23:0] wavenumber of bin 0, LSB 2^-14 cycles/m (reset: 200)
   * - 0x05
     - WAVESTEP
     - RW
     - 0x00001999
     - [23:0] wavenumber step per bin, LSB 2^-14 cycles/m (reset: 0.4)
   * - 0x06
     - RANGE_START
     - RW
     - 0x00020000
     - [23:0] range of slice 0, LSB 2^-16 m (reset: 2 m)
   * - 0x07
     - RANGE_STEP
     - RW
     - 0x00000CCD
     - [23:0] range step per slice, LSB 2^-16 m (reset: 0.05 m)
   * - 0x08
     - SLICES
     - RW
     - 0x00000010
     - [4:0] slices per window, 1 to 16
   * - 0x09
     - LINES
     - RO
     - 0x00000000
     - [15:0] image lines sent

Notes on the registers:

- CTRL.ENABLE is read each time the sequencer is about to start focusing a
  complete window. Clearing it lets the running window finish, and the input
  goes on filling until both banks are full.
- STATUS.WINDOWS counts windows whose last line has left the image port. It
  rises in the same clk_core cycle as LINES does for the window's last line,
  a read includes it by the rule given for LINES, and it wraps at 2^16.
- LINES counts image lines whose last word (img_eol high) has moved at the
  image port, that is in a clk_core cycle with img_valid and img_ready high,
  since the core reset. The count rises one clk_core cycle after that word
  moves and wraps at 2^16. A read includes every line whose count has risen
  by the clk_reg edge that captures the read, and may include those that
  follow until reg_ack rises. A write to LINES is ignored and sets
  STATUS.ADDR_ERR (release 1.1 sets no flag). Together with STATUS.WINDOWS
  it tells a lost line from a late one.
- A flag that the core sets in the same cycle as a write of 1 clears it stays
  set, so no event is lost.
- RANGE_ERR is set when a slice range R0 + s*RS falls below 0.25 m, as the
  coefficient unit prepares that slice. This can be before the window is
  focused, even while CTRL.ENABLE is 0. That slice is focused at 0.25 m.
- A write to SLICES is judged by its field [4:0] alone. A field of 0 or of
  more than 16 is not taken: the register keeps its value and CFG_ERR is set.
  A write of 0x21 therefore sets 1 slice.
- The configuration registers (PITCH2 to SLICES) are sampled for a window when
  its start-of-window sample is accepted, as :doc:`plan` states under
  Configuration. A write that meets that sample in the same cycle takes effect
  from the next window.

Resets
------

rst_core_n must stay low for at least 3 clk_reg cycles (120 ns) for the
register port outcomes below. A shorter pulse still resets the core, but the
register port can miss it, and a request whose reg_ack has not risen is then
performed again after the reset.

.. list-table:: rst_core_n alone
   :header-rows: 1

   * - port or state
     - outcome
   * - core logic, register file, banks, FIFOs
     - Reset while rst_core_n is low and for two clk_core cycles after it
       rises. Every window in flight and every word in the line FIFO is lost.
       The registers take their reset values, CTRL.ENABLE = 0 among them,
       and STATUS.WINDOWS and LINES count again from 0.
   * - spectral input
     - sp_ready is low during the reset. It rises within 4 clk_core cycles of
       rst_core_n rising. A sample offered in the first cycle after the reset
       ends is taken once sp_ready rises, and only a start-of-window sample
       starts a window.
   * - image output
     - img_valid is low during the reset and stays low until the first line
       after the reset is ready. A line cut off by the reset is never
       completed.
   * - register port
     - reg_ack can still rise at the first or second clk_reg edge after
       rst_core_n falls, for an access that the core performed before the
       reset, with its read data. It is cleared through its D input two or
       three clk_reg cycles after the fall and then stays low while the core
       is in reset. Any other access whose reg_ack had not risen is dropped.
       If the host still holds such a request when the core leaves reset, it
       is captured again, performed on the reset register file and
       acknowledged. A write whose reg_ack the host had seen is lost with the
       rest of the register file, and its request is not captured again
       until reg_req has fallen.

.. list-table:: rst_reg_n alone
   :header-rows: 1

   * - port or state
     - outcome
   * - register port
     - reg_ack is low during the reset. The request and acknowledge flops are
       cleared. A request that the core had already taken is performed
       completely, one that it had not taken is not performed, and no access
       is ever performed with a mix of old and new address or data, because
       the captured reg_we, reg_addr and reg_wdata have no reset. A request
       whose reg_ack no clk_reg edge had seen high, held or raised after
       the reset, is captured once the port is idle, from the fifth clk_reg
       edge after rst_reg_n rises, and performed, a second time if the core
       had taken it; its reg_ack is seen high at the tenth edge after the
       rise at the latest. This includes a request whose reg_ack rose less
       than a clk_reg cycle before rst_reg_n fell.
       A request whose reg_ack an edge had seen high is not captured again
       until reg_req has fallen.
   * - core, spectral input, image output
     - Not affected. Focusing and both streams go on, and the register file
       keeps its values, STATUS.WINDOWS and LINES included, which go on
       counting.

Test ports
----------

scan_en and test_mode are 0 in functional use. With test_mode = 1 the reset
synchronizers are bypassed and rst_core_n and rst_reg_n reach every flop
directly. With scan_en = 1 the chains shift on their clocks: each partition's
four chains run from scan_in[4p+i] to scan_out[4p+i], and the top's from
scan_in[16+i] to scan_out[16+i], where chain 19 is on clk_reg.
