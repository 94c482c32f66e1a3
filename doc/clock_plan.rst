==========================================================
PET Readout Chip Prototype: Clock and Reset Plan
==========================================================

.. sectnum::

The prototype runs eight clock domains on an LFE5U-85F.  Two PLLs make the
system and core clocks, the ADC bit clocks and the link clock run on edge
clocks, and every crossing between domains is one of the kinds of the
specification (Section 2.4).  This plan lists the clock network, the resets
and every crossing, and derives the write phase of the alignment FIFO and
the capture latency L_cap from the RTL.

Clock network
=============

Sources
-------

The clocks and the resources that carry them are listed below.  The
placement and the edge clock assignment are those of the I/O ring run
(``runs/ioring.md``), and the whole-design runs of Routed crossings put the
PLLs and the edge clock cells on the same sites, with one DCCA for each of
the eight clocks.

========  =========  =======================================  =======================  ==========================
Domain    Frequency  Source                                   Network                  Placed at
========  =========  =======================================  =======================  ==========================
sys       80 MHz     sys_clk pin P3 (LLC_GPLL0T_IN), PLL_SYS  primary clock (DCCA)     EHXPLL_LL (X2/Y94)
                     CLKOP, fed back through the clock tree
sys90     80 MHz     PLL_SYS CLKOS, two VCO cycles later      primary clock (DCCA)     EHXPLL_LL
core      53.33 MHz  osc_clk pin A19 (URC_GPLL1T_IN),         primary clock (DCCA)     EHXPLL_UR (X125/Y4)
                     PLL_CORE CLKOS
link      120 MHz    PLL_CORE CLKOP 240 MHz, ECLKSYNCB,       ECLK1 of bank 2, then    CLKDIVF of the right side,
                     CLKDIVF /2                               primary clock            index 1
cap_l     120 MHz    adc_a_dclk pin F2 (PCLKT7_0),            ECLK1 of banks 7 and 6,  CLKDIVF of the left side,
                     ECLKBRIDGECS, ECLKSYNCB, CLKDIVF /2      then primary clock       index 1
cap_r     120 MHz    adc_b_dclk pin J20 (PCLKT2_0),           ECLK0 of banks 2 and 3,  CLKDIVF of the right side,
                     ECLKBRIDGECS, ECLKSYNCB, CLKDIVF /2      then primary clock       index 0
host      60 MHz     usb_clk pin B11 (PCLKT0_0)               primary clock (DCCA)     bank 0
sup       25 MHz     osc_clk pin A19, no PLL                  primary clock (DCCA)     bank 1
========  =========  =======================================  =======================  ==========================

PLL settings
------------

The EHXPLLL parameters that give the settings of the specification
(Section 2.2) are listed below.  CPHASE counts VCO cycles and equals DIV - 1
for no shift.

========  ========  =========  =====  ============  =====  ============  ===========
PLL       CLKI_DIV  CLKFB_DIV  VCO    CLKOP_DIV     CLKOS  CLKOS_CPHASE  FEEDBK_PATH
                                      CPHASE        DIV
========  ========  =========  =====  ============  =====  ============  ===========
PLL_SYS   1         1          640    8, 7          8      9 (90 deg)    CLKOP
PLL_CORE  5         48         480    2, 1          9      8             CLKOP
========  ========  =========  =====  ============  =====  ============  ===========

nextpnr derives every generated clock from these settings.  The LPF adds
FREQUENCY NET targets for the three CLKDIVF outputs.

Edge clocks
-----------

Each side of the die has two edge clocks per bank and one ECLKBRIDGECS.
nextpnr sends a bridged clock on ECLK0 on the right side and on ECLK1 on the
left side, and CLKDIVF index n takes only ECLKn.  The assignment below
follows from that.  The board LPF locates each ECLKBRIDGECS, ECLKSYNCB and
CLKDIVF on its site.  nextpnr-ecp5 0.11.1 keeps these sites as attributes but
places the cells by its packing order, so ``flow/io_cells_check.py`` fails
every packed design in which a cell is off its LPF site or a promotion
differs from this table.  Only the link clock depends on that order, because
the other two are held to their edge clock by the bridge.  Taken first, the
link clock would occupy ECLK0 of bank 2, which ADC B must have, and the pack
would fail, so a netlist change can break the pack but cannot move the edge
clocks.

=========  ==========  =====================  ===============================
Bank       ECLK0       ECLK1                  CLKDIVF
=========  ==========  =====================  ===============================
7 (left)   free        ADC A bit clock        left index 1 makes cap_l
6 (left)   free        ADC A bit clock        -
2 (right)  ADC B       PLL_CORE CLKOP (link)  right index 0 makes cap_r,
                                              right index 1 makes link
3 (right)  ADC B       free                   -
=========  ==========  =====================  ===============================

Resets
======

Every domain has one active-low reset, made by a reset cell on its own clock
and released synchronously to that clock.  A reset that can come with a
stopped or failing clock is asserted asynchronously, and a reset forced
through RESET_CONTROL while its clock runs is asserted at a clock edge after
two synchronizer flops.  Supervision makes the resets; their classes,
latencies and order are given in the specification (Section 10).  The parts
of the shell that keep their state through a reset of their own domain are
listed below.

=========================================  ===========  ===========================================
State                                      Domain       Cleared by
=========================================  ===========  ===========================================
DELAYF codes and their mirror registers    cap_l/cap_r  configuration only; loaded by training
Trainings count (CAPTURE_A/B bits 15:8)    cap_l/cap_r  configuration only
Remembered write-phase bin                 sys          sys reset
Sample window memories                     core         never; written through a two-step commit
CLKDIVF, ECLKSYNCB, PLLs                   -            never reset by the logic
=========================================  ===========  ===========================================

The trainings count takes its increment from training, which the capture
reset clears, so the increment is committed in two steps: the start of a
training is staged in a flop and counted one cycle later through a single
flop that takes the capture reset as data.  The DELAYF codes and their
mirrors are not protected, because every training loads all codes (LOADN)
and clears the mirrors in its sweep step, before any code is used for a
decision or a sample is written to the alignment FIFO.  A capture reset that
cuts a DELAYF move can leave a code one step off, and the sweep that follows
the reset loads it again.

The sample window stages every write of its memories, a host word or a
snapshot pair, and commits it a cycle later through a flop that takes the
core reset as data.  Its request and commit flops run on a kept reset of the
window's own, because the kept core reset of the supervisor is not a port of
the chip.  It is released through two core-clock flops in the top level
(``window_keep_chain``) and asserted only by the power-on reset.

The capture reset restarts training and clears the alignment FIFO write
pointer.  A capture reset asserted asynchronously while the side's bit clock
is stopped holds until the clock runs again, because its release passes
flops of that clock.  Supervision asserts it so for a stopped bit clock,
which the capture clock check reports as a frame-lock loss (specification,
Section 3.8).  The sys reset restarts the slot bit, the cut, the phase detector
and the window memory.  The CLKDIVF reset input is tied low, because a
stopped cap clock would also stop the synchronizer that releases the capture
reset.

Clock crossings
===============

Every crossing of the design is listed below, one row per signal group.  The
kinds are those of the specification (Section 2.4): gray-pointer FIFO (gray),
four-phase handshake with a held bus (handshake), two-flop synchronizer on a
level (sync2).  The alignment FIFO read is the fixed cut of Section 3.5.
nextpnr does not time paths between clock nets, so the bound column gives
what each crossing needs by construction.  The routed delays are compared
with these bounds in the next section.

==========================  ============  ===========  ==========  ==========================================
Signals                     From          To           Kind        Bound
==========================  ============  ===========  ==========  ==========================================
Alignment FIFO pointer and  cap_l, cap_r  sys          fixed cut   write at least 6.25 ns from the sampling
data                                                               edge while the phase is in the arc
Write toggle to the phase   cap_l, cap_r  sys, sys90   sampled     reaches every sample flop within one bin
detector                                                           (3.125 ns); the first stage may go
                                                                   metastable and is retimed with at least
                                                                   6.25 ns before use
Phase detector retiming     sys90, sys    sys          same PLL    sys90 samples taken 9.375 ns before the
                            falling                                next sys edge that uses them
frame_lock                  cap_l, cap_r  sys          sync2       level, held while locked
phase_class, phase_bin      sys           cap_l,       sync2       level held 25 ns at least, used after
                                          cap_r                    eight equal cycles
phase_fault                 sys           cap_l,       sync2       sticky until frame_lock_sys falls
                                          cap_r
pattern_request, valid      cap_l, cap_r  sup          handshake   request held while valid is high
pattern_done                sup           cap_l,       sync2       level, four-phase with valid
                                          cap_r
frame_lock and bit clock    cap_l, cap_r  sup          sync2       levels into the capture clock check, the
toggle                                                             toggle held 66.7 ns > 40 ns; the check's
                                                                   registered frame lock passes the
                                                                   supervisor's synchronizer
CAPTURE_A, CAPTURE_B        cap_l, cap_r  core         handshake   continuous, in ``capture_status_cdc``,
status word                                                        source on the capture reset
CAPTURE_A, CAPTURE_B        cap_l, cap_r  core         gray        registered gray code, one bit per
trainings count                                                    training, through sync2
Capture reset to core       cap_l, cap_r  core         sync2       level; core shows the gray-coded count
                                                                   with bits 7:0 at 0 while it is on
CAPTURE_A, CAPTURE_B        core          cap_l,       sync2       level, four-phase with the request
acknowledge                                             cap_r
Segment buffer FULL[b]      sys           core         sync2       level, ownership protocol of Section 5.2
Segment buffer HOLD[b]      core          sys          sync2       level, ownership protocol of Section 5.2
Segment buffer data and     sys           core         ownership   written only while Free, read only while
descriptor                                                         Taken
MASK_REQ                    sup           core         sync2       level
MASK_ACK                    core          sup          sync2       level
SEAL_REQ, buffer number     sys           sup          sync2       level, number held with the request
SEAL_OK, SEAL_DROP          sup           sys          sync2       levels until SEAL_REQ falls
drop_epoch, flag_epoch      sup           sys          gray        2-bit gray counts change one bit at a time
Sync mismatch event         sys           sup          owner       kind left to timebase and supervisor
System clock toggle         sys           sup          sync2       toggles every 8 sys cycles (100 ns)
Calibration window bit      sup           sys          sync2       toggles every 2^CAL_LOG2 sup cycles
Calibration count N         sys           sup          handshake   bus held until acknowledged
PLL_SYS, PLL_CORE lock      PLL           sup          sync2       level
Host clock alive            host          sup          sync2       toggle at 30 MHz, counted in windows
Register request queue      host          core         gray        15 words in 16 slots of 50 bits in
                                                                   distributed RAM, pointer bits skew less
                                                                   than one source period; words read two
                                                                   core cycles after the pointer
Register answer queue       core          host         gray        15 words in 16 slots of 35 bits in
                                                                   distributed RAM, as above
Register queue flush        host, core    core, host   sync2       level, four-phase, both queues
request and acknowledge
ADC SPI command             core          sup          handshake   held data settles within one sup period
ADC SPI result              sup           core         handshake   held data settles within one core period
ADC SPI ready and idle      sup           core         sync2       levels, registered in sup
Core reset to host          core          host         sync2       level
Link symbol FIFO            core          link         gray        15 words in 16 slots of 9 bits, pointer
                                                                   bits skew less than one source period
Link symbol FIFO read       link          core         gray        pointer bits skew less than one source
pointer                                                            period
Link symbol FIFO flush      core, link    link, core   sync2       level, four-phase
request and acknowledge
Time base and supervision   sys, sup,     sys, sup,    handshake   held data settles within one destination
buses (Section 9.9)         core          core                     period
Supervisor sup part and     sup           core         owner       kind left to supervisor
its register block
Resets                      sup           every        reset       asserted at once (asynchronous request)
                                          domain                   or after two flops of the target clock
                                                                   (synchronous request), released after
                                                                   four flops, request levels held 40 ns
                                                                   at least
sync_in                     pin           sys          I/O reg     window of the pin plan (Sync input) [A]
usb_data, usb_rxf_n,        pin           host         I/O reg     input register in the IOLOGIC, budget of
usb_txe_n                                                          the pin plan (I/O timing) [A]
usb_data out and enable,    host          pin          I/O reg     output register in the IOLOGIC, as the
usb_rd_n, usb_wr_n,                                                inputs
usb_oe_n
adc_*_data, adc_*_fclk      pin           ECLK         IDDRX2F     DELAYF training, Section 3.3
align_word                  cap_l, cap_r  CLKDIVF      pulse       two cap cycles long, settles within one
                                                                   cap period
ADC SPI outputs             sup           pin          I/O reg     output register in the IOLOGIC
adc_reset_n                 sup           pin          I/O         settles within one sup period
adc_spi_miso                pin           sup          I/O reg     input register in the IOLOGIC, sampled
                                                                   as the pin SPI clock rises, 320 ns after
                                                                   the edge that launched the bit
Status LEDs                 sys, core     pin          indicator   not timed
==========================  ============  ===========  ==========  ==========================================

The rows outside the capture come from the unit ports (``doc/units.rst``)
and the specification; their kind and bound are checked by the units that
own them, and "owner" marks a crossing whose kind the specification leaves
to that unit.

Routed crossings
================

The routed delays below come from seeds 1 and 2 of the release run of
6fe5103 (``runs/full_6fe5103.md``), in which every clock met its target.
After routing, nextpnr prints the worst path of every pair of clock edges
but does not check it.  ``flow/cdc_report.py`` reads the
routed log and holds every pair against its bound in
``flow/cdc_bounds.tsv``, which carries the rows of the crossing table.  The
check fails on a delay at or above the bound, on a pair that the table does
not name, on a table row without a report in the log and on any report line
it cannot parse.  An ``<async>`` pair must also end at the cells that its
table row names.

nextpnr reports one path per clock pair, so every other path of that pair
is unseen.  The worst path is therefore held to the tightest bound of the
crossings that share the pair.  The delay contains the clock-to-output
time of the source and the setup time of the destination, but no clock
insertion delay.

The bound of each kind is given below.

============  ==============================================================
Kind          Bound on the worst routed path
============  ==============================================================
handshake     one destination period, in which the held data must settle
sync2, reset  one destination period
gray          one source period, which bounds the skew of the pointer bits
fixed cut     6.25 ns, the distance the arc leaves to the sampling edge
sampled       one bin (3.125 ns), so the measured write phase and the
              arrival of the pointer differ by less than one bin
same PLL      9.375 ns from a sys90 edge to the sys edge that retimes it
pulse         one cap period
I/O           one sup period for the ADC SPI and reset pins
indicator     not timed, and the worst path must end at a status LED
============  ==============================================================

The figures of both seeds are listed below, with rising edges unless a
falling edge is named.  The worst path is named for seed 1.  Synthesis
merges the names of many flops, so a path is named by the signals of its
ends as far as the log shows them.

============================  =============================  ==========  ===========  ===========  =========================================
Clock pair                    Kinds                          Bound (ns)  Seed 1 (ns)  Seed 2 (ns)  Worst path, seed 1
============================  =============================  ==========  ===========  ===========  =========================================
cap_l to <async>              pulse                          8.333       2.28         1.87         align_word to CLKDIVF ALIGNWD
cap_l to core                 handshake                      18.75       1.01         1.06         frame_lock to its synchronizer
cap_l to sup                  handshake, sync2               40          3.12         3.44         into the adc_spi frame logic
cap_l to sys                  fixed cut, sync2, sampled      3.125       1.21         1.22         write_gray to pointer_cut
cap_l to sys falling          sampled                        3.125       0.96         1.15         write_toggle to sample_180
cap_l to sys90                sampled                        3.125       1.00         0.91         write_toggle to sample_90
cap_l to sys90 falling        sampled                        3.125       1.11         1.38         write_toggle to sample_270
cap_r to <async>              pulse                          8.333       2.26         1.75         align_word to CLKDIVF ALIGNWD
cap_r to core                 handshake                      18.75       1.02         1.20         bin_stable to its synchronizer
cap_r to sup                  handshake, sync2               40          4.17         4.30         into the adc_spi frame logic
cap_r to sys                  fixed cut, sync2, sampled      3.125       0.96         1.20         write_toggle to sample_0
cap_r to sys falling          sampled                        3.125       0.79         1.13         write_toggle to sample_180
cap_r to sys90                sampled                        3.125       0.91         0.91         write_toggle to sample_90
cap_r to sys90 falling        sampled                        3.125       0.94         0.91         write_toggle to sample_270
core to <async>               indicator                      -           6.47         5.76         any_flag to status LED 2
core to host                  gray, sync2                    16.667      1.14         0.97         request queue rd_gray to its synchronizer
core to link                  gray, sync2                    8.333       0.92         0.98         link crossing wr_gray to its synchronizer
core to sup                   sync2, handshake               40          1.42         1.55         ADC SPI command bus to sup
core to sys                   sync2, handshake               12.5        1.42         1.38         CONTROL bus to sys
host to core                  gray, sync2                    16.667      1.12         1.13         answer queue rd_gray to its synchronizer
host to sup                   sync2                          40          0.79         0.92         host_clk_alive to its synchronizer
link to core                  gray, sync2                    8.333       1.15         0.94         link crossing rd_gray to its synchronizer
sup to <async>                I/O                            40          2.29         1.74         adc_reset_n pin
sup to cap_l                  sync2, reset                   8.333       2.78         3.46         reset request to reset_sync
sup to cap_r                  sync2, reset                   8.333       4.23         3.61         reset request to reset_sync
sup to core                   sync2, handshake, reset        18.75       2.74         2.16         reset request to reset_sync
sup to host                   reset                          16.667      1.71         2.14         reset request to reset_sync
sup to link                   reset                          8.333       2.33         1.90         reset request to reset_sync
sup to sys                    sync2, handshake, gray, reset  12.5        3.16         2.55         reset request to reset_sync
sys to <async>                indicator                      -           2.21         2.56         time_valid to status LED 0
sys to cap_l                  sync2                          8.333       0.94         1.02         phase_bin to its synchronizer
sys to cap_r                  sync2                          8.333       1.13         0.95         phase_class to its synchronizer
sys to core                   sync2, ownership, handshake    18.75       1.70         1.93         descriptor time to the replayer
sys to sup                    sync2, handshake               40          1.40         1.39         calibration count bus to sup
sys90 falling to sys falling  same PLL                       9.375       0.97         1.17         sample_270 to retime_270n
sys90 to sys                  same PLL                       9.375       0.96         1.16         sample_90 to retime_90a
============================  =============================  ==========  ===========  ===========  =========================================

Every crossing is inside its bound in both seeds.  The smallest margin is
that of the cap_l write toggle to sample_270 in seed 2 (1.38 ns against
3.125 ns).  The register queues of ``reg_port`` take the host and core
pairs as gray pointers with their synchronizers, where the host handshake of
release 1.1 was.  The USB pins have no fabric path to another clock,
because they are registered in their IOLOGIC or, for TXE#, timed by
``flow/txe_check.py``.

The sup rows end at ``reset_sync``, the reset synchronizer of that release,
which ``reset_cell`` has since replaced.  No routed run of ``reset_cell``
and its synchronous request is recorded in this table.

The pairs of cap_l and cap_r to the rising sys edge carry the fixed cut,
the synchronizers and the sampled write toggle into sample_0, so they are
held to the sampled bound of one bin, the tightest of the three.

Each reset request is decoded from supervision state and then registered
in sup (``reset_async_n`` and ``reset_request_n`` in ``supervisor``) before
it reaches its ``reset_cell``.  Between the asynchronous request flop and
the cell's clear lies only the AND with the sup reset, which rises while
every request flop is held low.  The clear therefore follows a single flop,
and a multi-bit step of the state register cannot glitch a domain into
reset.  The synchronous request reaches the cell's first synchronizer flop
through an inverter only, so it follows a single flop as well.  The host
reset has the asynchronous request only, taken from ``reset_request_n``.

clk_sys90 has a DCCA of its own (``u_sys90_global`` in the I/O ring), so it
reaches its four sample flops on the global network, as sys does.  The
insertion delays of the two clocks still differ by an amount that nextpnr
does not report, and that difference shifts the bins of the phase detector
and the 9.375 ns of the same-PLL paths.

The crossings below have no report in the routed log.

==========================  ============  ================================================
Signals                     From, to      Reason
==========================  ============  ================================================
adc_*_data, adc_*_fclk      pin, ECLK     dedicated edge clock and I/O logic paths, which
                                          nextpnr does not time; the arc position is read
                                          on the board
sync_in                     pin, sys      input register in the IOLOGIC, no fabric path
usb_data, usb_rxf_n,        pin, host     input and output registers in the IOLOGIC without a
usb_txe_n, usb_rd_n,                      fabric path and without a row in the bounds table,
usb_wr_n, usb_oe_n                        timed by the budget of the pin plan (I/O timing)
PLL_SYS, PLL_CORE lock      PLL, sup      nextpnr reports no path from the EHXPLLL LOCK
                                          output
adc_spi_miso                pin, sup      input register in the IOLOGIC without a fabric
                                          path
Alignment FIFO data         cap, sys      one path per pair, and the pair reports the
                                          write pointer
Other signal groups of a    any           one path per pair, held only as far as they are
reported pair                             shorter than the reported path
==========================  ============  ================================================

Reset-domain crossings
======================

A reset-domain crossing is a flop, RAM write port or pointer that a reset
leaves alone, whose next value (data, enable, or the write enable, address or
data of a RAM) follows through combinational logic a flop that another reset
clears, where that other reset can assert without the first.  A reset asserted
near a clock edge can then update the state in part, and the damage is kept.
``flow/rdc_check.py`` finds every such crossing in the synthesized netlist of
the whole design (the JSON written by ``flow/synth.sh``) and looks for the
protection that the listing below gives it.  ``flow/rdc_check.sh`` runs it on a
netlist against this plan, and ``flow/rdc_check_selftest.sh`` runs it on the
planted designs of ``tests/cases/rdc``.

The check fails on a crossing that no row lists, on a row whose protection it
does not find, on a row that matches no crossing, on a row marked undecided, on
a reset whose class differs from the one derived from its cell, and on any line
of the netlist or of this section that it cannot read.  It prints the crossings
of every row, the class of every pair of resets and one line for each finding.

Resets
------

The reset of a flop is read from its LSR pin.  A flop is on reset R when the
output flop of R's cells forces its clear at 0, asynchronously for SRMODE ASYNC
and synchronously for LSR_OVER_CE.  A synchronous clear from other logic, such
as the flush of a gray-pointer FIFO, is a data input.  DELAYF, CLKDIVF and RAM
write ports have no reset.  The cells of each reset are listed below with the
class of its assertion, as the reset class table of the specification
(Section 10) gives it: async, sync, both, or configuration for a reset that
asserts only with the configuration.  The flops of the cells are sources but
never endpoints.

=======  =============  =============================================
Reset    Asserted       Cells
=======  =============  =============================================
sup      configuration  ``power_on_count*``,
                        ``u_pet_chip.u_supervisor.u_power_sync.*``,
                        ``u_pet_chip.u_supervisor.power_*``,
                        ``u_pet_chip.u_supervisor.*sup_rst_n*``
sys      both           ``u_pet_chip.u_supervisor.u_sys_reset.*``
monitor  configuration  ``u_pet_chip.u_supervisor.u_monitor_reset.*``
cap_l    both           ``u_pet_chip.u_supervisor.u_cap_l_reset.*``
cap_r    both           ``u_pet_chip.u_supervisor.u_cap_r_reset.*``
core     both           ``u_pet_chip.u_supervisor.u_core_reset.*``
keep     configuration  ``u_pet_chip.u_supervisor.u_keep_reset.*``,
                        ``window_keep_chain*``
link     both           ``u_pet_chip.u_supervisor.u_link_reset.*``
host     async          ``u_pet_chip.u_supervisor.u_host_reset.*``
=======  =============  =============================================

The check derives the class of each reset from the inputs of its cell and
fails when it differs from the table.  A reset asserts asynchronously when the
asynchronous clear of its output flop takes a flop other than the output of a
configuration reset.  It asserts synchronously when the data inputs of its
cells take a flop outside them, which is the synchronous request of
``reset_cell``.  The host cell has its synchronous request tied low, so host is
async.

Which reset can assert without which is derived from the clears of the reset
cells.  Reset A always asserts with reset B when the output of A at 0 forces
the clear of B's output flop, or when A has no synchronous request and every
input value that clears A also clears B.  The request flops in sup count as
free, so a pair that the request logic always asserts together is treated as
independent and can give a crossing too many, never one too few.  A reset that
asserts only from the configuration never asserts alone, because every flop and
RAM starts from its configuration value then.  sup is listed so, because the
power-on counter of the top level has no reset and holds once its top bit is
set, and the power-up counter of the supervisor follows it.  The check
requires the cells of such a reset to take no input from outside themselves.
The keep cells of the chip and of the sample window and the monitor cell are
cleared by sup alone, so keep and monitor assert only from the configuration
too.

The class of a crossing is that of the source reset's assertions that leave the
endpoint's reset alone.  It holds async when the asynchronous clear of the
source's output flop can be active while that of the endpoint's reset is not,
and sync when the source has a synchronous request.  The core and link cells
take their asynchronous clear from one flop in sup, because both follow
PLL_CORE and the sup reset alone, so a crossing between core and link is sync.

Protection signatures
---------------------

Each protection is found in the netlist as listed below.  Every test is
exact, on binary decision diagrams of the cones.  A cone that needs more than
2,000,000 nodes is reported undecided, which fails.

============  ==============================================================================
Protection    Signature in the netlist
============  ==============================================================================
qualifier     rst_n of the source is a data input of the cone, and while it is 0 the next
              state follows no other flop that the source clears.
two-step      The endpoint is a commit flop, whose cone holds rst_n of the source and no other
              flop that the source clears, and whose next value is 0 while rst_n is 0.
              Otherwise it is a staged register: a register that the source leaves alone is
              written from it, and every such register is a commit flop, holds its value
              while a commit flop of its cone is 0, or has no reset, loads at every edge and
              passes the same test for its own readers.
gray          The flops of the row in one instance form the pointer. For every value of its
              other inputs, any change of the inputs that the source clears changes at most
              one pointer bit, and the write enable of every RAM addressed by the pointer
              follows none of them. The push is qualified: every pointer flop passes the
              qualifier test. A RAM endpoint needs only the test of its write enable.
single-flop   The row matches exactly one flop in each instance, and its reason cites the
              section whose rule allows both values that the flop can settle to.
flush         The endpoint has no reset and a synchronous clear whose cone holds a flop that
              the source clears or sets. A RAM needs every flop of its write address cleared
              by the source or passing that test.
same-reset    The endpoints of the row exist and the source clears them, so none of them is
              a crossing.
rewritten     With every flop that the source clears at its reset value, the endpoint holds.
              A flop keeps its value, a RAM or DELAYF is not written and ALIGNWD is low.
unused        With every flop that the source clears at its reset value, no state that the
              source leaves alone follows the endpoint. Registers without reset that load at
              every edge are followed to their own readers. A RAM addressed by a flushed or
              gray pointer and an endpoint whose own listed protection holds count as
              readers that keep no damage. A pin buffer is a reader that always follows.
synchronizer  D is taken straight from a flop that the source clears, no other input follows
              such a flop, and Q drives only D inputs of further flops.
============  ==============================================================================

Listing
-------

An endpoint is named as in the netlist, hierarchy joined with dots, and ``*``
matches any text.  A register matches by its bits and by its name without the
bit index, a RAM by its cell and by its memory name.  Synthesis drops the name
of many flop outputs that feed only LUTs.  Such a flop is named by its instance
and the registers assigned in its always block, joined with ``|``, so that one
name can cover a few registers (``setting_commit|setting_staged``).  A
crossing is taken by the first row with its endpoint, its Kept by and its
Source.  A reason that starts with "Undecided" marks a crossing whose
protection cannot be decided from the RTL.  The check fails on such a row until
the design or the listing decides it.

The kept time settings, CORE_RESET_COUNT, the slot blank flags, the library
memories, the sample window memories and the trainings counts are not
crossings.  They are written only from commit flops and from registers on the
kept reset or without reset that take no flop of the source, so the listing
holds their staging and commit registers instead.  The answer queue RAM is not a crossing either, because it
is written at every edge from registers without reset, at the slot of the gray
write pointer.

=========================================================  =======  ======  =====  ============  ==============================================================
Endpoint                                                   Kept by  Source  Class  Protection    Reason
=========================================================  =======  ======  =====  ============  ==============================================================
``u_pet_chip.u_supervisor.u_regs.setting_*``               keep     core    both   two-step      setting_staged takes the write strobe of a kept time setting
                                                                                                 from the register bus, and setting_commit takes it with rst_n
                                                                                                 a cycle later.
``u_pet_chip.u_supervisor.u_regs.staged_*``                none     core    both   two-step      The register and value of a kept time setting are staged from
                                                                                                 rbus_addr and rbus_wdata and written only under
                                                                                                 setting_commit.
``u_pet_chip.u_supervisor.u_regs.*count_clear*``           keep     core    both   two-step      count_clear_staged takes the clearing write of
                                                                                                 CORE_RESET_COUNT from the register bus, and count_clear_commit
                                                                                                 takes it with rst_n a cycle later.
``u_pet_chip.u_chip_core.library_write.*_valid``           keep     core    both   two-step      request_valid takes lib_write, and commit_valid takes it with
                                                                                                 rst_n a cycle later.
``u_pet_chip.u_chip_core.library_write.request_*``         none     core    both   two-step      The library address, index and data are staged under lib_write
                                                                                                 and reach the mirror read and the merge registers only under
                                                                                                 commit_valid.
``u_pet_chip.u_chip_core.engine[*].unit.bank[*].memory*``  none     core    both   unused        The library read word is held while the engine is idle and
                                                                                                 reaches the products only under valid flags that the core
                                                                                                 reset clears.
``u_sample_window.*_valid``                                keep     core    both   two-step      request_valid takes the write strobe of a window word or a
                                                                                                 snapshot pair, and commit_valid takes it with rst_n a cycle
                                                                                                 later.
``u_sample_window.request_*``                              none     core    both   two-step      The word, channel mask and address of a window write are
                                                                                                 staged at every edge and reach the window memories only through
                                                                                                 the commit registers, under commit_valid.
``u_pet_chip.u_reg_port.u_answer_queue.wr_*``              none     core    both   gray          answer_write is answer_push qualified by rst_n, and a push
                                                                                                 moves one bit of the gray write pointer.
``u_pet_chip.u_reg_port.answer_*``                         none     core    both   unused        The answer registers are written into the spare slot at the
                                                                                                 write pointer, which the host side reads only after a
                                                                                                 qualified push.
``u_pet_chip.u_reg_port.u_answer_queue.rd_*``              none     host    async  flush         A host reset flushes both sides of the answer queue before its
                                                                                                 read pointer is used again.
``u_pet_chip.u_reg_port.u_request_queue.wr_data*``         none     host    async  unused        The byte stage of the host bridge, which synthesis names after
                                                                                                 the queue write data, has no reset and is taken only in
                                                                                                 decoder states that the host reset leaves.
``u_pet_chip.u_reg_port.u_request_queue.wr_*``             none     host    async  flush         A host reset flushes both sides of the request queue before
                                                                                                 its write pointer is used again. The push is qualified by
                                                                                                 host_rst_n and the request word comes from bridge registers
                                                                                                 without reset, so a word published at a reset edge is whole.
``u_pet_chip.u_reg_port.u_request_queue.rd_*``             none     core    both   flush         A core reset flushes both sides of the request queue before
                                                                                                 its read pointer is used again.
``u_pet_chip.u_link_tx.u_crossing.wr_*``                   none     core    both   flush         A core reset flushes both sides of the link crossing before
                                                                                                 its write pointer is used again.
``u_pet_chip.u_link_tx.u_crossing.mem``                    none     core    both   flush         A symbol written at a core reset is discarded by the flush of
                                                                                                 the link crossing.
``u_pet_chip.u_link_tx.u_crossing.rd_*``                   none     link    both   flush         A link reset flushes both sides of the link crossing before
                                                                                                 its read pointer is used again.
``u_pet_chip.u_chip_core.*.mem``                           none     core    both   flush         The queue, window and history RAMs of the core are addressed
                                                                                                 by pointers that the core reset clears.
``u_pet_chip.u_trace_capture.u_mem.mem``                   none     core    both   flush         The trace memory is addressed by a pointer that the core reset
                                                                                                 clears.
``u_pet_chip.u_trace_capture.*``                           none     core    both   unused        The registers of the trace memory mapping feed only that
                                                                                                 memory.
``u_pet_chip.u_chip_core.*``                               none     core    both   unused        The data registers of the core are taken only under valid
                                                                                                 flags that the core reset clears.
``u_pet_chip.u_link_tx.u_fifo.*``                          none     core    both   unused        The link FIFO data registers are taken only under flags that
                                                                                                 the core reset clears.
``*.held*``                                                none     core    both   qualifier     The held bus loads only while rst_n is high, and req rises one
                                                                                                 edge after the load from a flag that the reset clears, so a
                                                                                                 word loaded in part at a reset is never offered.
``*.held*``                                                none     sys     both   qualifier     The held bus loads only while rst_n is high, and req rises one
                                                                                                 edge after the load from a flag that the reset clears, so a
                                                                                                 word loaded in part at a reset is never offered.
``*.held*``                                                none     cap_l   both   qualifier     The held bus loads only while rst_n is high, and req rises one
                                                                                                 edge after the load from a flag that the reset clears, so a
                                                                                                 word loaded in part at a reset is never offered.
``*.held*``                                                none     cap_r   both   qualifier     The held bus loads only while rst_n is high, and req rises one
                                                                                                 edge after the load from a flag that the reset clears, so a
                                                                                                 word loaded in part at a reset is never offered.
``*.ack``                                                  none     core    both   single-flop   ack alone samples dst_valid as the core reset clears it.
                                                                                                 Either value ends the transfer with status RESET, which allows
                                                                                                 delivery at most once (Section 10), and every user of these
                                                                                                 buses holds what it took on the core reset.
``*.ack``                                                  none     sys     both   single-flop   ack alone samples dst_valid as the sys reset clears it. Either
                                                                                                 value ends the transfer with status RESET, which allows
                                                                                                 delivery at most once (Section 10), and every user of these
                                                                                                 buses holds what it took on the sys reset.
``*.stage1*``                                              none     core    both   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              none     sys     both   synchronizer  First flop of a two-flop synchronizer of a sys level.
``*.stage1*``                                              core     sys     both   synchronizer  First flop of a two-flop synchronizer of a sys level.
``*.stage1*``                                              core     cap_l   both   synchronizer  First flop of a two-flop synchronizer of a cap_l level.
``*.stage1*``                                              core     cap_r   both   synchronizer  First flop of a two-flop synchronizer of a cap_r level.
``*.stage1*``                                              sys      cap_l   both   synchronizer  First flop of a two-flop synchronizer of a cap_l level.
``*.stage1*``                                              sys      cap_r   both   synchronizer  First flop of a two-flop synchronizer of a cap_r level.
``*.stage1*``                                              sys      core    both   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              cap_l    sys     both   synchronizer  First flop of a two-flop synchronizer of a sys level.
``*.stage1*``                                              cap_r    sys     both   synchronizer  First flop of a two-flop synchronizer of a sys level.
``*.stage1*``                                              link     core    sync   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              core     link    sync   synchronizer  First flop of a two-flop synchronizer of a link level.
``*.stage1*``                                              core     host    async  synchronizer  First flop of a two-flop synchronizer of a host level.
``*.stage1*``                                              host     core    both   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              keep     host    async  synchronizer  First flop of a two-flop synchronizer of a host level.
``*.stage1*``                                              keep     core    both   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              sup      cap_l   both   synchronizer  First flop of a two-flop synchronizer of a cap_l level.
``*.stage1*``                                              sup      cap_r   both   synchronizer  First flop of a two-flop synchronizer of a cap_r level.
``*.stage1*``                                              sup      core    both   synchronizer  First flop of a two-flop synchronizer of a core level.
``*.stage1*``                                              sup      sys     both   synchronizer  First flop of a two-flop synchronizer of a sys level.
``*.stage1*``                                              none     cap_l   both   synchronizer  First flop of a two-flop synchronizer of a cap_l level.
``*.stage1*``                                              none     cap_r   both   synchronizer  First flop of a two-flop synchronizer of a cap_r level.
``u_io_ring.u_capture_a.g_lane[*].u_lane.u_delay``         none     cap_l   both   rewritten     Training rewrites every DELAYF code after the capture reset.
``u_io_ring.u_div_a``                                      none     cap_l   both   rewritten     Training aligns the CLKDIVF word again after the capture
                                                                                                 reset.
``u_io_ring.u_capture_a.u_core.u_train.start_*``           none     cap_l   both   two-step      start_staged takes the start of a training, which the capture
                                                                                                 reset clears, and start_commit takes it with rst_n a cycle
                                                                                                 later.
``u_io_ring.u_capture_a.u_core.u_train.run_ok*``           none     cap_l   both   unused        The run flags are recomputed at every edge and taken only
                                                                                                 under sweep_record.
``u_io_ring.u_capture_a.u_core.u_train.run_kind*``         none     cap_l   both   unused        The run kinds are recomputed at every edge and taken only
                                                                                                 under sweep_record.
``u_io_ring.u_capture_a.u_core.u_train.retry_due``         none     cap_l   both   unused        retry_due is recomputed at every edge and taken only in states
                                                                                                 that the capture reset leaves.
``u_io_ring.u_capture_a.u_core.u_train.*``                 none     cap_l   both   rewritten     Training registers without reset are loaded again by the
                                                                                                 training that follows the capture reset.
``u_io_ring.u_capture_a.u_core.u_gearbox.*``               none     cap_l   both   unused        Gearbox entries are taken only under entry_valid, which the
                                                                                                 capture reset clears.
``u_io_ring.u_capture_a.u_core.u_fifo.memory``             none     cap_l   both   flush         The alignment FIFO write pointer is cleared by the capture
                                                                                                 reset.
``u_io_ring.u_capture_a.u_core.u_fifo.sample_*``           none     cap_l   both   synchronizer  Phase detector sample of the write toggle, the sampled
                                                                                                 crossing of this plan.
``u_io_ring.u_capture_a.u_core.u_fifo.pointer_cut*``       sys      cap_l   both   synchronizer  Fixed cut of the alignment FIFO write pointer.
``u_io_ring.u_capture_b.g_lane[*].u_lane.u_delay``         none     cap_r   both   rewritten     Training rewrites every DELAYF code after the capture reset.
``u_io_ring.u_div_b``                                      none     cap_r   both   rewritten     Training aligns the CLKDIVF word again after the capture
                                                                                                 reset.
``u_io_ring.u_capture_b.u_core.u_train.start_*``           none     cap_r   both   two-step      start_staged takes the start of a training, which the capture
                                                                                                 reset clears, and start_commit takes it with rst_n a cycle
                                                                                                 later.
``u_io_ring.u_capture_b.u_core.u_train.run_ok*``           none     cap_r   both   unused        The run flags are recomputed at every edge and taken only
                                                                                                 under sweep_record.
``u_io_ring.u_capture_b.u_core.u_train.run_kind*``         none     cap_r   both   unused        The run kinds are recomputed at every edge and taken only
                                                                                                 under sweep_record.
``u_io_ring.u_capture_b.u_core.u_train.retry_due``         none     cap_r   both   unused        retry_due is recomputed at every edge and taken only in states
                                                                                                 that the capture reset leaves.
``u_io_ring.u_capture_b.u_core.u_train.*``                 none     cap_r   both   rewritten     Training registers without reset are loaded again by the
                                                                                                 training that follows the capture reset.
``u_io_ring.u_capture_b.u_core.u_gearbox.*``               none     cap_r   both   unused        Gearbox entries are taken only under entry_valid, which the
                                                                                                 capture reset clears.
``u_io_ring.u_capture_b.u_core.u_fifo.memory``             none     cap_r   both   flush         The alignment FIFO write pointer is cleared by the capture
                                                                                                 reset.
``u_io_ring.u_capture_b.u_core.u_fifo.sample_*``           none     cap_r   both   synchronizer  Phase detector sample of the write toggle, the sampled
                                                                                                 crossing of this plan.
``u_io_ring.u_capture_b.u_core.u_fifo.pointer_cut*``       sys      cap_r   both   synchronizer  Fixed cut of the alignment FIFO write pointer.
``u_speed_bridge.u_recorder.desc_*``                       none     sys     both   qualifier     Descriptors are written only while rst_n is high. At the edge
                                                                                                 a reset reaches, only a buffer that can pass through Free can
                                                                                                 be written, and it is opened again before it is offered.
``u_speed_bridge.u_recorder.*``                            none     sys     both   unused        The write registers of the recorder feed only the segment
                                                                                                 buffers.
``u_speed_bridge.g_channel[*].u_buffer.mem``               none     sys     both   flush         The segment buffer write address comes from recorder state
                                                                                                 that the sys reset clears.
``u_host_bridge.u_usb_port.*_mem``                         none     host    async  flush         The USB port buffers are addressed by pointers that the host
                                                                                                 reset clears.
``u_host_bridge.*``                                        none     host    async  unused        The command registers are taken only in states that the host
                                                                                                 reset leaves.
``u_io_ring.u_usb_io.*``                                   none     host    async  qualifier     Every USB output register takes rst_n as data and is inactive
                                                                                                 or zero while it is low. The host reset asserts only from
                                                                                                 power-up until the host clock is first seen, before any
                                                                                                 strobe.
=========================================================  =======  ======  =====  ============  ==============================================================

Limits of the check
-------------------

The check sees the netlist one clock cycle at a time.  The points below are
outside what it shows.

* ``unused`` and ``rewritten`` show that the endpoint is neither read nor
  written while the source is in reset.  That it is written again before it is
  read after the release follows from the design (valid flags, the training
  sequence, buffer ownership) and is not checked.
* ``flush`` shows a clear driven from the source side, not that the flush
  always follows the reset.
* ``two-step`` shows the commit structure at one edge.  That the commit sets
  exactly one cycle after the staging strobe, and that the staged value and
  its copies are stable from the staging edge to the write, follows from the
  RTL and is not checked.
* ``single-flop`` shows that one flop is left to settle in each instance.
  That both of its values are allowed is the rule that the reason cites.
  Only the flops that the row takes are counted, so a second flop of the
  instance that an earlier row takes is not seen.
* ``gray`` shows the pointer step and its qualifier.  That the slot at the
  write pointer was written from data that settled a cycle before the push
  follows from the RTL and is not checked.
* The synchronous part of a crossing's class is given whenever the source has
  a synchronous request, even where that request always asserts the
  endpoint's reset as well.
* A block RAM read word is a source without reset, and the read address
  register inside the block RAM is no endpoint.  Distributed RAM reads and
  multipliers are free variables that follow all of their inputs.
* Outputs to pins are read outside the design.  A register that drives a pin
  buffer fails ``unused`` and ``two-step``.
* A name inferred for a flop without one can cover neighbouring registers of
  the same always block, and its instance is taken from the nearest named nets
  when its module has several instances.
* The cells of a reset are matched by name, and a flop that a Cells pattern
  matches by mistake is never checked as an endpoint.
* Metastability and the bound of a synchronizer belong to the clock crossings
  above, not to this check.

Write phase and arc
===================

The write phase is derived below for sample n taken at the sys pin edge t_n,
with the delays of the primitive models (``sim/ecp5``).  UI is 2.083 ns, the
edge clock period 4.167 ns and the cap period 8.333 ns.

=========================================  ========================================  ==============
Event                                      Derivation                                Time
=========================================  ========================================  ==============
Frame of sample n starts at the ADC pins   t_n + L_adc x 12.5 ns + t_PD              t_n + 125 + t_PD
Bit clock edge of the first bit            + UI / 2                                  + 1.042
Edge clock at the IDDRX2F                  input buffer 0.5, bridge 0.3,             + 1.400
                                           ECLKSYNCB 0.6
IDDRX2F presents the word of cycle 0       two edge clock periods, CLKDIVF 0.2       + 8.533
Word registered, history, cycle 3,         five cap edges                            + 41.667
pair registered
FIFO write, pointer and toggle change      one cap edge                              + 8.333
Write                                                                                t_n + 185.975 + t_PD
=========================================  ========================================  ==============

The sys edges in the FPGA lag the pin by the input buffer (0.5 ns), so the
write falls 10.475 + t_PD ns after sys edge n + 14.  The arc holds the
write when that phase, counted from a read slot edge, is 9.375 to 18.75 ns.
With edge n + 14 a read slot edge this gives t_PD from -1.1 to 8.275 ns.
With the other slot parity, training slips one frame and the same range
results, so the range does not depend on the sys reset.  The nominal t_PD of
3.5 ns writes 13.975 ns after the slot edge, in bin 4 and 0.09 ns from the
arc centre, which leaves 4.6 ns of margin below and 4.8 ns above against the
4.0 ns of half the total variation of Section 3.5.

The capture testbench measured the upper edge: a drift of the ADC output
phase cleared frame lock at t_PD = 8.31 ns.  The ADC output phases of the
other pairing parity, t_PD from 11.4 to 20.775 ns, also lock, one sample
late.

On the device, the input buffer, bridge, ECLKSYNCB and CLKDIVF delays and
the internal pipeline of the IDDRX2F replace the model values.  nextpnr does
not report these delays, so the arc position is confirmed on the board from
the write-phase bin in CAPTURE_A and CAPTURE_B (bits 2:0), which must read 3
to 5, ideally 4, over the t_PD range.

Capture latency L_cap
=====================

L_cap is derived below for sample n, first of its pair, at t_PD = 3.5 ns and
with sys edge n + 14 a read slot edge.  S_j are the cap edges, S_0 the one at
which the IDDRX2F presents the word of cycle 0.

=====  =================  =========================================================
Step   Edge               Event (RTL register)
=====  =================  =========================================================
1      sys n              ADC takes sample n
2      sys n + 10         latency edge; frame starts 3.5 ns later at the pins
3      S_0                IDDRX2F Q holds cycle 0 (capture_lane)
4      S_1 to S_3         ``word_q`` holds cycles 0, 1, 2; ``history`` shifts
5      S_4                ``word_q`` holds cycle 3, group cycle 0, pair assembled
6      S_5                ``entry`` and ``entry_valid`` registered
7      S_6                ``memory`` written, ``write_gray`` and ``write_toggle``
                          change, 13.975 ns after sys n + 14 (bin 4)
8      sys n + 16         read slot edge, ``pointer_cut`` takes ``write_gray``
9      sys n + 17         ``pointer_safe`` takes ``pointer_cut``
10     sys n + 18         read slot edge, ``sample`` takes the first half of the
                          entry, ``sample_valid`` set
11     sys n + 19         ``sample`` takes the second half (sample n + 1)
=====  =================  =========================================================

Sample n is emitted on the cycle that opens at sys edge n + 18, so L_cap is
18 sys cycles.  With the other slot parity, sample n is the second of its
pair, written at the same time, taken at edge n + 15 and emitted at edge
n + 18 as the second half of the entry read at edge n + 17; L_cap is again
18.  The capture testbench checks every emitted sample against the ADC
model's stimulus at T - 18.
