Kutno-UWD interface
===================

The block has two synchronous clock domains. The sample stream, the detection
flag and the descriptors run on ``clk``, and the AXI4-Lite slave and the
interrupt run on ``axi_clk``, which is ``clk`` divided by two from the same
root. Each port budget counts from the mean arrival of its clock at the
registers of the block, with a ``sky130_fd_sc_hd__buf_4`` driving each input
and 20 fF on each output. N is ``NUM_CARRIERS`` and D the history depth per
carrier, both readable in CONFIG.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 17 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 12.5 ns
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - AXI clock, 25 ns, rising edges on every other ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - 5.0 to the synchronizer
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - 5.0 to the synchronizer
     - AXI domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function, 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan shift enable, also opens the clock gates
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - 5.0 in
     - Sample valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - 5.0 out
     - High whenever the core is out of reset, from a register
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``clk``
     - 5.0 in
     - Sample, signed two's complement
   * - ``smp_carrier``
     - in
     - 4
     - ``clk``
     - 5.0 in
     - Carrier tag
   * - ``sf_strobe``
     - in
     - 1
     - ``clk``
     - 5.0 in
     - Superframe strobe, one cycle, sampled every cycle
   * - ``det_valid``
     - out
     - 1
     - ``clk``
     - 6.0 out
     - Detection flag, one-cycle pulse, from a register
   * - ``det_carrier``
     - out
     - 4
     - ``clk``
     - 6.0 out
     - Carrier of the flag, from a register
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - 6.0 out
     - Descriptor valid, from a register
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - 6.0 in
     - Descriptor ready
   * - ``desc_data``
     - out
     - 64
     - ``clk``
     - 6.0 out
     - Burst descriptor, from a register
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axi_clk``
     - 11.0
     - Write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 11.0 in
     - Byte address, bits 1:0 ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axi_clk``
     - 11.0
     - Write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axi_clk``
     - 11.0 in
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 11.0 in
     - Byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axi_clk``
     - 11.0
     - Write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axi_clk``
     - 11.0 out
     - 00 OKAY, 10 SLVERR
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axi_clk``
     - 11.0
     - Read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axi_clk``
     - 11.0 in
     - Byte address, bits 1:0 ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axi_clk``
     - 11.0
     - Read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axi_clk``
     - 11.0 out
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axi_clk``
     - 11.0 out
     - 00 OKAY, 10 SLVERR
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - 11.0 out
     - Interrupt, level, from a register
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 20.0 in shift mode
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - 20.0 in shift mode
     - Scan chain outputs

The slave has no ``awprot`` or ``arprot``. All ports but the resets are active
high. All budgets have a minimum of 0.0 ns for hold.

Sample stream
-------------

A sample is accepted at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_valid`` may be low in any cycle (a bubble),
and the stream simply waits. The tags must follow the order 0, 1, ..., N-1 and
repeat. After reset the block ignores samples until the first tag 0, and it
does the same after any sample out of order, which it counts as a sequence
error. A correlation is valid from the (64N+1)-th sample after alignment, so a
UW is found only when its first symbol comes at or after the alignment.

``sf_strobe`` is sampled at each edge, whatever ``smp_valid`` is. A sample
accepted at the same edge as the strobe is sample 0 of symbol 0 of the new
superframe. ``sym_count`` counts the symbols of the superframe from there, one
per 2N accepted samples.

Detection flag
--------------

``det_valid`` is high for one cycle per flag, with ``det_carrier`` holding the
carrier. Counting the edge at which the sample is accepted as edge 0, the flag
can be captured at edge 12 at the latest. The sample is the first one whose
correlation crossed the threshold, normally one of the two samples of the UW's
last symbol u_32. Flags of different carriers can come in consecutive cycles.
The lanes must accept a flag in any cycle, since there is no ready.

Each flag is followed by exactly one descriptor, and the descriptors of one
carrier come in the order of its flags. A third detection while a carrier has
two outstanding raises no flag and is counted in DET_OVERRUN.

Burst descriptors
-----------------

``desc_valid``, ``desc_ready`` and ``desc_data`` form a standard valid/ready
pair. A descriptor is transferred at an edge at which both are high. While
``desc_valid`` is high and ``desc_ready`` low, ``desc_data`` holds. It changes
only at an edge after which ``desc_valid`` is high, or at the edge at which a
core reset takes effect, so it also holds while ``desc_valid`` is low and
through the rest of a core reset. With the estimator idle, the queue empty and
``desc_ready`` high, ``desc_valid`` for a burst comes at most 160 cycles after
its ``det_valid``, provided the stream has no bubbles in the meantime. The
queue holds 128 descriptors, counting the one in the output register, and
nothing is dropped when it is full.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - carrier
     - Carrier number
   * - 59:58
     - status
     - 0 estimated, 1 aborted by an AXI reset, 2 UW overwritten in the history
       or its record cut by a re-alignment
   * - 57:42
     - sym_count
     - ``sym_count`` of the peak sample P
   * - 41
     - phase
     - Sample phase of P within its symbol (P mod 2)
   * - 40:35
     - frac
     - Timing fraction, signed, in 1/64 sample
   * - 34:19
     - freq
     - Frequency, 16-bit angle per symbol (2^16 is one turn)
   * - 18:3
     - phase angle
     - Carrier phase at the UW's centre symbol, 16-bit angle
   * - 2:0
     - sequence
     - The carrier's flag number mod 8, 0 for the first flag after a core reset

With status 1 or 2, frac, freq and the phase angle are 0. The arithmetic behind
each field is given in the plan.

A detection can be owed when a sequence error makes the block re-align, that
is, flagged with its descriptor not yet written. Its descriptor still carries
its own carrier and sequence number. If samples m+1 and m+2 of its carrier
(m being the flagged sample) were accepted before the sequence error, the
descriptor is estimated as usual. Otherwise its status is 2, and P is the
flagged sample m, which gives sym_count and phase.

AXI4-Lite slave
---------------

The slave follows AXI4-Lite with one outstanding write and one outstanding
read, which may proceed together. ``awready``, ``wready`` and ``arready`` may
take any number of cycles, and responses come in order. Addresses are byte
addresses of 32-bit words.

* An unmapped address reads 0 with OKAY, and a write to it is ignored with
  OKAY.
* Register writes honour ``wstrb`` per byte. Writes to read-only registers are
  ignored with OKAY.
* The carrier registers exist for c < N. Above that they read 0 and ignore
  writes.
* Only the plan and queue windows answer SLVERR, in the cases given below.
* Bits that a register's table does not list read 0, and writes to them are
  ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 22 32

   * - Offset
     - Name
     - Access
     - Reset value
     - Cleared by
   * - 0x000
     - ID
     - RO
     - 0x55574401
     - constant
   * - 0x004
     - CONFIG
     - RO
     - N and D
     - constant
   * - 0x008
     - CTRL
     - RW
     - 0
     - AXI reset
   * - 0x00C
     - STATUS
     - RO
     - 0
     - per field
   * - 0x010
     - COMMAND
     - WO
     - reads 0
     - none
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - either reset
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - AXI reset
   * - 0x01C
     - INJECT_MASK
     - RW
     - 0
     - AXI reset
   * - 0x020 to 0x038
     - counters
     - RO
     - 0
     - core reset, ``clear_counters``
   * - 0x03C
     - QUEUE_LEVEL
     - RO
     - 0
     - core reset
   * - 0x100 + 0x10*c
     - PATTERN_LO(c)
     - RW
     - 0
     - AXI reset
   * - 0x104 + 0x10*c
     - PATTERN_HI(c)
     - RW
     - 0
     - AXI reset
   * - 0x108 + 0x10*c
     - CARRIER_CFG(c)
     - RW
     - 0
     - AXI reset
   * - 0x10C + 0x10*c
     - POWER_FLOOR(c)
     - RW
     - 0
     - AXI reset
   * - 0x400 to 0x7FC
     - PLAN window
     - RW
     - memory
     - never
   * - 0x800 to 0xBFC
     - QUEUE window
     - RO
     - memory
     - never

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - id
     - RO
     - 0x55574401
     - Block identifier

CONFIG (0x004)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 3:0
     - carriers
     - RO
     - N
     - Number of carrier contexts
   * - 24:16
     - depth
     - RO
     - D
     - History depth in symbols per carrier

CONFIG reads 0x01000006 at N = 6, the built value, 0x01000008 at N = 8 and 0x00AA000C at N = 12. Other bits read 0.

CTRL (0x008)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - det_enable
     - RW
     - 0
     - Allows detection flags
   * - 1
     - window_bypass
     - RW
     - 0
     - Treats all windows as open

STATUS (0x00C)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 58

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - active_bank
     - RO
     - 0
     - Plan bank in use. Toggles at a swap, cleared by the AXI reset, kept
       through a core reset.
   * - 1
     - commit_pending
     - RO
     - 0
     - Set by a commit, cleared by the swap and by the AXI reset, kept through
       a core reset.
   * - 2
     - seq_error
     - RO
     - 0
     - Sticky sequence error. Cleared by ``clear_seq_error`` and by a core
       reset.
   * - 3
     - bank0_loaded
     - RO
     - 0
     - Bank 0 has been committed. Cleared only by the AXI reset.
   * - 4
     - bank1_loaded
     - RO
     - 0
     - Bank 1 has been committed. Cleared only by the AXI reset.
   * - 5
     - core_in_reset
     - RO
     - 0
     - The core domain is in reset.
   * - 6
     - inject_armed
     - RO
     - 0
     - An injection is armed for the next plan write. Cleared by that write
       and by the AXI reset, kept through a core reset.

COMMAND (0x010)
~~~~~~~~~~~~~~~

Each bit written as 1 acts once. The register reads 0. A register write takes
effect at the ``axi_clk`` edge at which BVALID rises. A COMMAND bit, and a W1C
of IRQ_STATUS, acts at the next ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Bits
     - Field
     - Access
     - Action
   * - 0
     - commit
     - WO
     - Sets the commit bit and the loaded bit of the inactive bank. The banks
       swap at the next strobe. Ignored while a commit is pending.
   * - 1
     - clear_counters
     - WO
     - Clears SEC_COUNT, DED_COUNT, DED_FIRST, the double-error marks,
       SEQ_ERR_COUNT, DET_COUNT, DET_OVERRUN and QUEUE_FULL_COUNT.
   * - 2
     - clear_seq_error
     - WO
     - Clears STATUS.seq_error.
   * - 3
     - inject_arm
     - WO
     - Arms INJECT_MASK for the next plan write.

IRQ_STATUS (0x014) and IRQ_ENABLE (0x018)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both registers have the same bits. An IRQ_STATUS bit is set by its event in the
``clk`` domain and cleared by writing 1 to it, by a core reset or by the AXI
reset. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered on
``axi_clk``. IRQ_ENABLE is an ordinary RW register.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Reset
     - Set by
   * - 0
     - swap
     - 0
     - A bank swap
   * - 1
     - single_error
     - 0
     - A counted single error
   * - 2
     - double_error
     - 0
     - A counted double error
   * - 3
     - sequence_error
     - 0
     - A sequence error
   * - 4
     - detection_overrun
     - 0
     - A refused detection (DET_OVERRUN counts)
   * - 5
     - queue_full
     - 0
     - A descriptor held because the output queue is full

INJECT_MASK (0x01C)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - mask
     - RW
     - 0
     - Codeword bits flipped by the next plan write after ``inject_arm``

Counters (0x020 to 0x03C)
~~~~~~~~~~~~~~~~~~~~~~~~~

These registers live in the ``clk`` domain, are cleared by a core reset, and
read 0 in their unused upper bits. All but QUEUE_LEVEL are also cleared by
``clear_counters``. A sequence error is counted, and sets STATUS.seq_error, at
the ``clk`` edge after its sample is accepted, and sets IRQ_STATUS bit 3 at the
edge after that.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 8 48

   * - Offset
     - Name
     - Bits
     - Reset
     - Counts
   * - 0x020
     - SEC_COUNT
     - 15:0, saturating
     - 0
     - Single errors counted by the scrub and traversal rules
   * - 0x024
     - DED_COUNT
     - 15:0, saturating
     - 0
     - Double errors, once per word until it is rewritten
   * - 0x028
     - DED_FIRST
     - 9 valid, 8 bank, 7:0 address
     - 0
     - The first double error since the last clear
   * - 0x02C
     - SEQ_ERR_COUNT
     - 15:0, saturating
     - 0
     - Sequence errors
   * - 0x030
     - DET_COUNT
     - 15:0, wrapping
     - 0
     - Detection flags
   * - 0x034
     - DET_OVERRUN
     - 15:0, saturating
     - 0
     - Crossings refused because the carrier had two detections outstanding
   * - 0x038
     - QUEUE_FULL_COUNT
     - 15:0, saturating
     - 0
     - Descriptors held at a full output queue, once each
   * - 0x03C
     - QUEUE_LEVEL
     - 7:0
     - 0
     - Descriptors in the output queue, the output register included

Carrier registers (0x100 + 0x10*c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 8 48

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - PATTERN_LO(c)
     - 2k+1:2k
     - dq_k, k = 0..15
     - 0
     - Differential UW steps, u_{k+1} = u_k * j^dq_k
   * - PATTERN_HI(c)
     - 2(k-16)+1:2(k-16)
     - dq_k, k = 16..31
     - 0
     - Differential UW steps
   * - CARRIER_CFG(c)
     - 7:0
     - threshold
     - 0
     - T_c, the flag needs 8*M > T_c*P (units of 1/256 of a perfect match)
   * - CARRIER_CFG(c)
     - 11:8
     - shift
     - 0
     - Product scale shift s, 0 to 15
   * - CARRIER_CFG(c)
     - 13:12
     - u0q
     - 0
     - First UW symbol, u_0 = j^u0q
   * - CARRIER_CFG(c)
     - 16
     - enable
     - 0
     - Allows flags for this carrier
   * - POWER_FLOOR(c)
     - 15:0
     - floor
     - 0
     - Smallest window power P at which the carrier can cross

All these registers are RW and keep their value through a core reset. The
estimator reads the pattern and u0q of the carrier when it starts a detection,
so write them only while the carrier has no detection owed.

Plan window (0x400 to 0x7FC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window maps the 256 words of the inactive plan bank, word w at 0x400 + 4w.
A write stores the Hsiao codeword of ``wdata[25:0]`` (XOR INJECT_MASK when an
injection is armed) and clears the word's double-error mark. A read returns the
raw 32-bit codeword, uncorrected. The window answers SLVERR with no effect:

* on a write whose ``wstrb`` is not 0xF,
* on a write while a commit is pending,
* on any access while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - check
     - Hsiao check bits c0 to c5, computed by the block (ignored in
       ``wdata``)
   * - 25
     - valid
     - 0 ends the traversal of this bank for the superframe
   * - 24:21
     - carrier
     - Carrier number, N or more is skipped
   * - 20:6
     - start
     - First symbol of the window, compared with ``sym_count``
   * - 5:0
     - length
     - Length in symbols, 0 means 64

The plan gives the rule by which a window opens and the order of the
traversal.

Queue window (0x800 to 0xBFC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window reads the 256 raw words of the output queue. Descriptor e occupies
word 2e (bits 31:0) and word 2e+1 (bits 63:32). The queue's pointers are not
visible, so the window serves debug only. A write answers SLVERR, and so does
any access while the core is in reset.

Window access timing
~~~~~~~~~~~~~~~~~~~~

A window access crosses into the ``clk`` domain by a four-phase handshake. The
slave raises a request level with the address and data. The ``clk`` side
performs the access once, when the macro port grants it, and raises an
acknowledge level with the read data and an error bit. The slave then drops the
request, answers on the B or R channel, and the ``clk`` side drops the
acknowledge. A window access therefore takes a few cycles longer than a
register access, and its latency is not fixed. A plan write has the highest
priority on its bank and waits at most a few cycles.

History word
------------

The history is internal, but its layout fixes the UW read-back. Symbol word j
of carrier c holds samples 2j and 2j+1 and is stored in ``u_hist`` (c mod 4) at
address (c div 4) * D + (j mod D).

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - I of sample 2j
   * - 15:8
     - Q of sample 2j
   * - 23:16
     - I of sample 2j+1
   * - 31:24
     - Q of sample 2j+1

Where requests meet
-------------------

Each macro port performs one access per cycle in the priority order given in
the plan, and a read returns the word as left by the writes granted before it.
The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI plan write and a pending write-back to the same word
     - The AXI write is made and the write-back is voided, so the new word
       stays.
   * - AXI plan write and a scrub or traversal read of the same word in
       flight
     - The read is stale. It counts nothing and schedules no write-back.
   * - Write-back and another read of the same word in flight
     - The other read is stale and does not count the error again.
   * - AXI plan write and a write-back to another word of the same bank
     - The AXI write goes first and the write-back takes the next free cycle.
   * - Traversal (window) read and AXI plan write
     - They cannot meet, because the traversal reads the active bank and AXI
       writes the inactive one.
   * - AXI plan read and a pending write-back of the same word
     - The write-back has priority, so a read granted after it returns the
       corrected codeword.
   * - AXI read and AXI write of the same plan word, both outstanding
     - The order is free, and the read returns the old or the new codeword.
       Wait for the write response before reading if you need the new one.
   * - Plan write while a commit is pending
     - SLVERR, no effect.
   * - Commit and strobe
     - A strobe at the ``clk`` edge at which COMMAND.commit acts, or later,
       swaps the banks. A strobe at an earlier edge does not, and the next
       strobe swaps.
   * - Commit while a commit is pending
     - No effect, and the next strobe swaps once.
   * - Strobe and traversal reads in flight
     - The reads are discarded and the traversal restarts at word 0.
   * - Crossing sample accepted in the last cycles before ``sf_strobe``
     - It is judged by the windows of its own superframe, which stay in their
       slots to the end of the sixth cycle after the strobe.
   * - Swap and pending write-backs or reads in flight
     - All pending write-backs are voided and all reads in flight are stale.
   * - Intake write and estimator read on one history macro
     - The write goes first and the read waits a cycle. A read granted after
       the write of its word returns the new word.
   * - Estimator read of a history word not yet written
     - The read waits until the intake has written the word.
   * - Descriptor write, AXI window read and read-out on ``u_outq``
     - Served in that order, one per cycle.
   * - Full output queue and a new descriptor
     - The estimator holds the descriptor until there is room. It is counted
       once in QUEUE_FULL_COUNT, raises IRQ bit 5 and is not dropped.
       Later detections wait in the detection queue.
   * - Crossing on a carrier with two detections outstanding
     - No flag. DET_OVERRUN counts the crossing and IRQ bit 4 is raised.
   * - Crossing during a carrier's hold-off
     - Ignored and counted nowhere.
   * - Sample accepted in the cycle of ``sf_strobe``
     - It is sample 0 of symbol 0 of the new superframe.
   * - Counter event and an AXI read of that counter
     - The order is free, and the read returns the count before or after the
       event.
   * - Counter event and ``clear_counters`` in the same cycle
     - The clear wins and the event is not counted.
   * - Interrupt event and a W1C of the same bit in the same cycle
     - The bit stays set.
   * - AXI write of any register and a core reset
     - Register accesses complete normally during a core reset.
   * - COMMAND write during a core reset
     - OKAY. A commit sets the commit bit, which the core reset keeps, and
       ``inject_arm`` arms. The clears find their state already cleared.
   * - Window access and a core reset
     - SLVERR. A plan write under way when the reset asserts leaves the word
       either old or new, not mixed, and should be repeated.
   * - AXI transfer and an AXI reset
     - The transfer is dropped with no response. A plan write that the
       ``clk`` side had already granted is still made, so the word is either
       old or new, and the loaded bits are cleared in any case.
   * - Outstanding detections and an AXI reset
     - Each gets status 1 and still produces its descriptor.
   * - Pending write-back and an AXI reset
     - The write-back is still made.

Resets
------

Each domain has a reset of its own, and either can be asserted alone. A reset
takes effect just after the third rising edge of its clock after its pin
falls, and releases just after the third rising edge after its pin rises.
Until it takes effect the domain works normally, so a transfer completed at or
before that edge is complete. From then until release no port of the domain
accepts or offers a transfer. ``smp_ready`` and ``desc_valid`` are low during a
core reset, and all AXI ready and valid outputs are low during an AXI reset.
The clocks must run for at least three cycles of each reset pulse.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``) alone
     - AXI reset (``axi_rst_n``) alone
   * - Ports
     - ``smp_ready``, ``det_valid`` and ``desc_valid`` low. Plan and queue
       windows answer SLVERR with no effect. Register accesses work.
     - ``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid`` and
       ``irq`` low. A transfer in flight is dropped.
   * - Cleared
     - Intake, alignment, time base, product, delay line refill, correlator,
       threshold, hold-offs, window slots, traversal and scrub pointers,
       pending write-backs, estimator and detection queue, output queue, all
       counters, DED_FIRST and the double-error marks, IRQ_STATUS, sequence
       numbers.
     - CTRL (detection disabled), patterns, thresholds, shifts, floors,
       carrier enables, INJECT_MASK, IRQ_ENABLE, IRQ_STATUS, the active bank
       (to 0), the commit bit, both loaded bits, the injection arm.
   * - Kept
     - All AXI registers, the active bank, the commit bit, the loaded bits,
       the injection arm, the memory contents.
     - The whole core, its counters and queues, the memory contents.
   * - Traffic
     - Samples, flags, outstanding detections and queued descriptors are lost.
       A descriptor in the output register is withdrawn.
     - The core keeps running. Each detection outstanding in any cycle of the
       reset gets status 1, so each flag still gets one descriptor.
   * - After release
     - ``smp_ready`` rises at the fourth ``clk`` edge after ``rst_n`` rises.
       The intake waits for tag 0 and the refill. The traversal waits for the
       first strobe. The first flag has sequence number 0.
     - The slave accepts transfers again. Software must reprogram the
       registers and write and commit a plan before enabling detection.

The lanes should treat a core reset as the end of all flags whose descriptor
has not yet been transferred.
