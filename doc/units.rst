===========================================
PET Readout Chip Prototype: Unit Interfaces
===========================================

.. sectnum::

This document fixes the ports between the units so that each unit can be
built and tested alone.  Names are those of the RTL.  Active-low resets end
in ``_n``.  Every domain reset is the output of a reset cell in the
supervisor, a register on the domain's own clock.  It is asserted at once or
at an edge of that clock, by the class of the request, and released
synchronously (Section 10 of the specification).

Hierarchy
=========

The hierarchy and the owner folder of each module are listed below.

==========================  =============  ===================================================
Module                      Folder         Contents
==========================  =============  ===================================================
pet_proto_top               rtl/proto      board ports, I/O cells, PLLs, shell units, pet_chip
adc_capture                 rtl/proto      one side: DELAYF, IDDRX2F, training, gearbox,
                                           alignment FIFO, phase detector
capture_clock_check         rtl/proto      bit clock check of both sides and the frame-lock
                                           levels that supervision watches (sup)
capture_status_cdc          rtl/proto      CAPTURE_A or CAPTURE_B status from cap to core
adc_spi                     rtl/proto      ADC configuration and pattern selection
adc_spi_registers           rtl/proto      ADC_SPI_COMMAND and ADC_SPI_READ, crossings to
                                           adc_spi
speed_bridge                rtl/proto      recorder (sys), replayer (core), ownership, shell
                                           registers
sample_window               rtl/proto      snapshot and playback memory at the segment port
                                           (core)
host_bridge                 rtl/proto      command decoder and host side of the register
                                           queues (host)
usb_port                    rtl/proto      USB FIFO strobes, bus turn and byte buffers (host)
pet_chip                    rtl/chip       chip top
chip_core                   rtl/chip       baseline, trigger, circular buffers, admission,
                                           dispatch, engines, event builder, configuration
link_tx                     rtl/chip       link FIFO, framer, CRC, crossing, 8b/10b, gearbox
trace_capture               rtl/chip       trace memory and condition
reg_port                    rtl/chip       register queues and register bus master
timebase                    rtl/chip       time counter and sync chain (sys)
supervisor                  rtl/chip       monitors, time state, flywheel, resets, seal (sup),
                                           and its core-side registers
==========================  =============  ===================================================

Register bus
============

``reg_port`` drives the register bus in core; every unit with registers is a
slave.  A slave answers exactly one cycle after ``rbus_valid`` when the
address is its own and stays silent otherwise.  No answer in that cycle gives
status UNMAPPED.

==============  =====  ==================================================
Signal          Width  Meaning
==============  =====  ==================================================
rbus_valid      1      one-cycle access strobe
rbus_write      1      write when 1
rbus_addr       16     word address
rbus_wdata      32     write data
x_rbus_ack      1      slave answer, one cycle after rbus_valid
x_rbus_rdata    32     read data with the answer, zero otherwise
x_rbus_status   3      0 OK, 1 REFUSED, with the answer
==============  =====  ==================================================

The addresses of each slave are listed below.

==================  ==============================================================
Slave               Addresses
==================  ==============================================================
chip_core           0x0007 to 0x000B, 0x002C to 0x002F, 0x0040 to 0x007F, 0x0100 to 0x0110,
                    0x8000 to 0x9FFF
link_tx             0x0028 to 0x002B
trace_capture       0x0200 to 0x0204, 0x4000 to 0x7FFF
supervisor          0x0000 to 0x0003, 0x0005, 0x0010 to 0x0023, 0x0027, 0x0030
speed_bridge        0x0004, 0x0006, 0x000C, 0x000D, 0x0024 to 0x0026
adc_spi_registers   0x000E, 0x000F
==================  ==============================================================

Register queues
===============

``host_bridge`` (host) and ``reg_port`` exchange requests and answers
through the two queues inside ``reg_port`` (Section 8.3 of the
specification).  Every signal below is in the host clock domain.

===============  =====  =========  ==================================================
Signal           Width  Direction  Meaning
===============  =====  =========  ==================================================
req_valid        1      to core    push a request, taken when req_ready
req_ready        1      to host    the request queue takes a word in this cycle
req_tag          1      to core    command tag
req_write        1      to core    write when 1
req_addr         16     to core    word address
req_wdata        32     to core    write data
ans_valid        1      to host    an answer is at the head of the answer queue
ans_take         1      to core    remove the head answer, only with ans_valid
ans_status       3      to host    0 OK, 1 REFUSED, 2 RESET, 3 UNMAPPED
ans_rdata        32     to host    read data, zero unless a read answered OK
core_rst_n       1      to host    core reset, synchronized inside host_bridge
===============  =====  =========  ==================================================

chip_core
=========

``chip_core`` takes the segment port of Section 5.4 of the specification and
writes the link FIFO of ``link_tx``.

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
clk, rst_n              1      in         core clock and reset
keep_rst_n              1      in         kept core reset, on only from the power-on reset; holds
                                          library slots 0 and 1 blank until written
seg_*                   -      in/out     segment port
lfifo_wr_en             1      out        write a link FIFO entry
lfifo_wr_data           72     out        type in 71:64, payload in 63:0
lfifo_wr_ready          1      in         link FIFO has room
commit_pending          1      out        STATUS bit 10
busy_reject_event       1      out        one-cycle pulse per rejected request
trace_request_mask      16     out        requests of this cycle
trace_reject_mask       16     out        rejected requests of this cycle
trace_engine_busy       4      out        engine computing
trace_backlog           6      out        BL
rbus                    -      -          slave
======================  =====  =========  ==========================================================

Trace capture sees records and markers on the link FIFO write port.

link_tx
=======

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
core_clk, core_rst_n    1      in         core clock and reset
link_clk, link_rst_n    1      in         120 MHz link clock and reset
lfifo_*                 -      in/out     link FIFO write port, from chip_core
link_bits               4      out        link domain, D0 sent first, to the shell's ODDRX2F
records_aborted_event   1      out        core, one-cycle pulse
link_sending            1      out        core, a frame is being sent or a marker waits to be sent again
rbus                    -      -          slave
======================  =====  =========  ==========================================================

timebase and supervisor
=======================

``timebase`` runs in sys.  ``supervisor`` runs in sup, holds every crossing
between the two and the reset cells of all domains, and keeps its
register block in core.  The ports of ``timebase`` are listed below; every
signal is in sys.

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
clk, rst_n              1      in         sys clock and reset
monitor_rst_n           1      in         sys monitor reset, from supervisor
sync_reg                1      in         sync pulse after the I/O register (stage 1)
sync_log2p              6      in         SYNC_LOG2P, from supervisor
arm_valid, arm_time     1, 48  in         SYNC_ARM with its time, one-cycle strobe
armed                   1      out        an arm waits for its pulse
load_valid              1      in         late load strobe (Section 4.3 of the specification)
load_offset             48     in         offset D of the late load
report_valid            1      out        a pulse report waits
report_data             52     out        pulse report (Section 4.4)
report_ready            1      in         the report is taken in this cycle
cal_window              1      in         calibration window bit, synchronized
cal_valid, cal_data     1, 35  out        count N in 33:0 and the window bit in 34, held until taken
cal_ready               1      in         the count is taken in this cycle
clock_toggle            1      out        toggles every 8 cycles, on monitor_rst_n
ready                   1      out        64 cycles since rst_n ended
missing_toggle          1      out        toggles at each missing pulse
time_now                48     out        time counter T
time_valid              1      out        T is valid
======================  =====  =========  ==========================================================

The ports of ``supervisor`` are listed below.  The timebase group connects
one to one to the ports of ``timebase`` of the same name (``ready`` to
``sys_ready``, ``monitor_rst_n`` to ``rst_monitor_n``).

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
sup_clk                 1      in         25 MHz oscillator
power_on_rst_n          1      in         asynchronous power-on reset of the shell
sys_clk, core_clk,      1      in         clocks of the domains whose resets it releases
link_clk, host_clk,
cap_l_clk, cap_r_clk
pll_sys_locked          1      in         asynchronous
pll_core_locked         1      in         asynchronous
frame_lock_a, _b        1      in         asynchronous; on the prototype the registered level of
                                          the capture clock check (sup)
host_clk_alive          1      in         asynchronous, toggles every 8 host cycles
rst_sys_n, rst_core_n    1      out        domain resets, each a reset cell output in its own clock
rst_link_n, rst_host_n
rst_cap_l_n,
rst_cap_r_n
rst_monitor_n           1      out        sys monitor reset, to timebase
timebase group          -      -          sync_log2p, arm_*, armed, load_*, report_*, cal_*,
                                          clock_toggle, sys_ready, missing_toggle, time_now
seal_req                1      in         from the recorder (sys)
seal_buffer             1      in         buffer number, held with seal_req; not used
seal_ok, seal_drop      1      out        sup levels, Section 9.6
drop_epoch              2      out        sup, gray count of drops; a change drops the open segment
flag_epoch              8      out        sup, four 2-bit gray counts: RESYNC, SYS_LOSS,
                                          FRAME_LOSS, SYNC_MISMATCH
mask_req                1      out        sup, to the replayer
mask_ack                1      in         from the replayer (core)
recording               1      in         core, STATUS bit 8
commit_pending          1      in         core, STATUS bit 10
trace_armed             1      in         core, STATUS bit 11
trace_done              1      in         core, STATUS bit 12
segment_dropped_event   1      in         core, one-cycle pulse, FLAGS bit 5
busy_reject_event       1      in         core, one-cycle pulse, FLAGS bit 8
records_aborted_event   1      in         core, one-cycle pulse, FLAGS bit 9
rbus                    -      -          slave, answer signals sup_rbus_ack, sup_rbus_rdata,
                                          sup_rbus_status
any_flag                1      out        core, OR of the FLAGS bits, drives status LED 2
======================  =====  =========  ==========================================================

The recorder sets a descriptor flag when the matching epoch has changed
since the previous segment opened, watching every sys cycle (Section 9.7 of
the specification).

speed_bridge
============

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
sys_clk, sys_rst_n      1      in         sys clock and reset
core_clk, core_rst_n    1      in         core clock and reset
cap_sample              192    in         sys, channel c in 12c+11:12c, one sample per channel
cap_valid               1      in         sys, cap_sample valid
cap_time                48     in         sys, stamp of cap_sample (T - L_cap)
time_valid              1      in         sys
frame_lock_a, _b        1      in         sys, synchronized
seal_req, seal_buffer   1      out        sys, to supervisor; seal_buffer held with seal_req
seal_ok, seal_drop      1      in         sup levels, synchronized inside
drop_epoch, flag_epoch  2, 8   in         sup gray counts, synchronized inside; flag_epoch order
                                          RESYNC 1:0, SYS_LOSS 3:2, FRAME_LOSS 5:4, SYNC_MISMATCH 7:6
mask_req, mask_ack      1      in, out    sup level in, core level out
seg_*                   -      out/in     segment port to chip_core
recording               1      out        core, STATUS bit 8, a segment is being written
segment_dropped_event   1      out        core, pulse
capture_status_a, _b    16     in         core, CAPTURE_A and CAPTURE_B from capture_status_cdc
rbus                    -      -          slave, answers on bridge_rbus_ack, _rdata, _status
bridge_empty            1      out        core, the hand-over condition of Section 14.3 of the
                                          specification
window_playing          1      in         core, playback runs; a write of CONTROL with
                                          RECORD_ENABLE set is refused
======================  =====  =========  ==========================================================

sample_window
=============

``sample_window`` is placed in ``pet_proto_top`` between ``speed_bridge`` and
``pet_chip`` on the segment port (Section 14 of the specification).  Every
signal is in core.

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
clk, rst_n              1      in         core clock and core reset
keep_rst_n              1      in         kept core reset of the window's write commit, asserted
                                          only with sup
bridge_seg_*            -      in         segment port from ``speed_bridge`` (valid, sample, first,
                                          time, restart, update, flags, last)
bridge_seg_ready        1      out        to ``speed_bridge``: seg_ready, held low during playback
seg_*                   -      out        segment port to ``pet_chip``
seg_ready               1      in         from ``pet_chip``
bridge_empty            1      in         from ``speed_bridge``
window_playing          1      out        WINDOW_STATUS bit 4, to ``speed_bridge``
rbus                    -      -          slave, answers on window_rbus_ack, _rdata, _status
======================  =====  =========  ==========================================================

adc_capture
===========

``adc_capture`` holds the lane cells of one side (DELAYF and IDDRX2F) and the
capture fabric (``capture_core``).  The side's edge clock, CLKDIVF and
ECLKBRIDGECS stay in the I/O ring.

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
lane_pad                16     in         data lanes after the input buffers
fclk_pad                1      in         frame lane after its input buffer
eclk                    1      in         240 MHz edge clock of the side, from ECLKSYNCB
cap_clk                 1      in         120 MHz cap_l or cap_r clock, from CLKDIVF
align_word              1      out        cap domain, to the CLKDIVF ALIGNWD input
cap_rst_n               1      in         side capture reset
sys_clk, sys90_clk      1      in         sys and sys90
sys_rst_n               1      in         sys reset
sample                  96     out        sys, channel c of the side in 12c+11:12c
sample_valid            1      out        sys
frame_lock              1      out        cap domain level
frame_lock_sys          1      out        sys, synchronized
phase_alarm             1      out        sys, the last write fell outside the arc
pattern_request         2      out        to adc_spi: 0 normal, 1 deskew, 2 custom, held while
                                          pattern_valid
pattern_valid           1      out        to adc_spi, four-phase request level
pattern_done            1      in         from adc_spi, four-phase answer level
status                  16     out        CAPTURE_A/B fields, cap domain, held
clock_toggle            1      out        cap domain, bit 3 of a free-running count outside the
                                          capture reset, to the capture clock check
======================  =====  =========  ==========================================================

capture_clock_check and capture_status_cdc
==========================================

``capture_clock_check`` runs in sup on the power-on reset of the shell and
``capture_status_cdc`` has one instance per side (Sections 3.8 and 3.9 of
the specification).  Their ports are listed below.

==========================  =====  =========  ======================================================
Signal                      Width  Direction  Meaning
==========================  =====  =========  ======================================================
clk, rst_n                  1      in         capture_clock_check: sup clock and power-on reset
toggle_a, toggle_b          1      in         capture_clock_check: clock_toggle of each side
frame_lock_a, _b            1      in         capture_clock_check: frame_lock of each side
clock_ok_a, _b              1      out        sup, the side's clock was in range in the last window
lock_a, lock_b              1      out        sup, synchronized frame lock and clock_ok, to the
                                              supervisor's frame_lock_a and _b
cap_clk, cap_rst_n          1      in         capture_status_cdc: the side's clock and capture reset
status                      16     in         capture_status_cdc: status of adc_capture
core_clk, core_rst_n        1      in         capture_status_cdc: core clock and reset
status_core                 16     out        core, the status word, bits 7:0 at 0 while the capture
                                              reset is on
==========================  =====  =========  ======================================================

adc_spi_registers
=================

``adc_spi_registers`` answers ADC_SPI_COMMAND and ADC_SPI_READ in core and
holds both handshake buses to ``adc_spi`` in sup (Section 3.7 of the
specification).  Its ports are listed below.

======================  =====  =========  ==========================================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================================
core_clk, core_rst_n    1      in         core clock and reset
sup_clk, sup_rst_n      1      in         sup clock and reset
rbus                    -      -          slave, answers on spi_rbus_ack, _rdata, _status
host_valid              1      out        sup, one-cycle strobe with a command
host_command            26     out        sup, ADC_SPI_COMMAND bits 25:0, valid with host_valid
host_done               1      in         sup, a result waits, held until host_taken
host_taken              1      out        sup, the result bus takes the result in this cycle
host_readback           16     in         sup, read data, held with host_done
host_idle               1      in         sup, no host transfer pending, running or waiting
spi_ready               1      in         sup, ADC set-up done
======================  =====  =========  ==========================================================
