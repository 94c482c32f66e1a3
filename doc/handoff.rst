=====================================================
PET Readout Chip Prototype: Hand-off Documents
=====================================================

.. sectnum::

The prototype is handed off as the repository at one commit, release 1.3
at ebbf792 (``doc/release_1.3.rst``), with the documents below.  The specification and the interface specification define
the design, the unit interfaces fix its internal ports, the pin and bank
plan and the clock and reset plan place it on the LFE5U-85F-8BG381, the
board user guide tells how to power, program and run the module, and the
silicon hand-off gives what the chip RTL needs beyond the FPGA.  The design
review table and the run records show how each requirement was checked.

Documents
=========

The documents of the hand-off are listed below.

=============================  ===========================  ==================================================
Document                       File                         Content
=============================  ===========================  ==================================================
Release note                   ``doc/release_1.3.rst``      release commit, changes since 1.2, release
                                                            figures and open items; 1.2, 1.1 and 1.0 in
                                                            ``doc/release_1.2.rst``,
                                                            ``doc/release_1.1.rst`` and
                                                            ``doc/release_1.0.rst``
Specification                  ``doc/specification.rst``    behavior of every unit, clocks, rates and the
                                                            bit-exact model, with its Sections 1 to 13 in
                                                            ``doc/spec``
Interface specification        ``doc/interface.rst``        board ports, register map, what the host sees at
                                                            the ports and registers
Unit interfaces                ``doc/units.rst``            hierarchy, register bus and the ports between the
                                                            units
Pin and bank plan              ``doc/pinout.rst``           banks, pins, edge clock sites, and the timing
                                                            budgets of the USB FIFO, the ADC SPI, the sync
                                                            input, the ADC data lanes, the event link output
                                                            and the clock inputs
Board user guide               ``doc/user_guide.rst``       supplies and power-up, building and loading the
                                                            bitstream, a session with the host program,
                                                            LEDs and sticky flags, losses and resets
Clock and reset plan           ``doc/clock_plan.rst``       clock network, PLL settings, edge clocks, every
                                                            clock crossing with its bound and routed delay,
                                                            write phase of the alignment FIFO, capture latency
Reset plan                     ``doc/spec/10_resets.rst``   Section 10 of the specification, reset order,
                                                            reset of one domain alone, ports after a release
Floorplan                      ``doc/floorplan.rst``        placement of the units on the device
Silicon hand-off               ``doc/silicon_handoff.rst``  chip file list, wrapper cells and their port
                                                            timing, target-independence rules, model and
                                                            vectors for a silicon testbench, what was not done
Design review findings         ``doc/design_review.rst``    each finding on the plan and during
                                                            implementation with its fix and the test or run
                                                            that covers it
Known issues                   ``doc/known_issues.rst``     every known issue and limit in full, with its
                                                            figures and runs
Host program                   ``host/README.md``           command line, transports and answer checks of
                                                            ``petctl``
=============================  ===========================  ==================================================

Every figure marked [A] in these documents is an assumption about a part
outside the FPGA or about a data sheet figure that was not at hand, and
names its source.

The plans were brought up to date for this hand-off as listed below.

=============================  ==============================================================
Document                       State
=============================  ==============================================================
Clock and reset plan           every reset-domain crossing of the netlist listed with its
                               reset class, protection and reason, beside the clock
                               crossings; ``flow/rdc_check.py`` checks the listing against
                               the synthesized netlist
Reset plan                     reset classes, the assertion latency of each domain reset in
                               its own clock's edges and the state guaranteed after it
Interface specification        outcomes at the ports that the reset classes changed, and a
                               clearing write of CORE_RESET_COUNT in the cycle of an
                               increment
Floorplan                      unit positions from seed 1 of the release run of ebbf792
Silicon hand-off               the reset cell and the unit tests of the reset-domain
                               crossings
Design review findings         rows 50 to 61 of the reset-domain crossing work and the link
                               fix, each with its test or run
=============================  ==============================================================

Run records
===========

The run records are kept in ``runs``, one file per run, named by the commit
whose design it ran (for example ``full_8930765.md``).  Each gives the
commands, the results with lines from the reports, and what failed or was
not checked.  A figure in the documents names the run record it comes from.
The records of the whole-design runs are listed below.

=============================  ==============================================================
Record                         Run
=============================  ==============================================================
``full_ebbf792.md``            release run of 1.3: four seeds, timing, hold, crossings,
                               regions, TXE# path, full-length and short scenarios in both
                               pairs, models, plants, coverage and the netlist run, and the
                               reset-domain crossing check of its netlist
``rdc_model.md``               Murphi models of the gray FIFO cell and the register queues
                               with resets inside an edge, runs, mutants and counterexamples
``tests_rdc.md``               unit tests of the reset-domain crossings, the gray FIFO
                               cell's second reset and the host unit check plants
``ci_time.md``                 CI time of ``make test``, step times and critical path
``impl_2d52243.md``            four seeds of the reset-domain crossing RTL
``full_abe24ad.md``            ``make full`` during the reset-domain crossing work
``full_6fe5103.md``            release run of 1.2: four seeds, timing, hold, crossings,
                               regions, TXE# path, full-length scenarios, plants, coverage
                               and the netlist run
``full_44eb023.md``            ``make full`` before the last ``reg_port`` change of 1.2
``full_e70a973.md``            stopped ``make full`` and the supervision fault it found
``register_queues_model.md``   Murphi model of the register queues, runs and mutants
``full_afda471.md``            release run of 1.1
``full_500e7e4.md``            release run of 1.0
``host_timeout.md``            command time-out, CORE_RESET_COUNT and the program's
                               resynchronization
``ci_pairing.md``              simulator and wrapper-cell pairs of the CI scenarios
``full_8930765.md``            ``make full`` of an earlier commit
``pnr_b993655.md``             utilization per unit against the estimates
``ooc_timing.md``              out-of-context Fmax of each unit
``ioring.md``                  I/O ring alone, edge clock placement
``ci_timesteps.md``            ``make test`` on a clean clone, run times
``ci_release_work.md``         ``make test`` with the two-layer, host program and USB rate
                               scenarios
``pnr_28dbc1c.md``             four seeds of the two-layer RTL with the capture regions
``floorplan_regions.md``       capture and ``reg_port`` regions, before and after
``pnr_regions_fix.md``         region repair before routing, seed 1 of 26b6589
``synth_repeat.md``            two syntheses of one commit and a rebuild of 6c81bdc
``model_two_layers.md``        resolution, bias and quality of each layer and library
``model_layer_b_edges.md``     layer B records on the end phases, two peak rules studied
``two_layers_top.md``          two-layer scenarios at the pins
``usb_rate.md``                USB transfer rates at the pins
``capture_eye.md``             capture training over every clock-to-data offset
``reset_drops.md``             handshake bus arrival sweep and segment-length decisions
``host_program.md``            host program through the testbench's USB model
=============================  ==============================================================
