# petctl: Host Program

## 1. Design

`petctl` drives the prototype from a host computer over the USB FIFO.  It
encodes the commands of the host port (Specification, Host Port and
Registers), checks and decodes every answer, and names the registers and
fields of the Interface Specification (Register map).  The package
`petctl` holds the protocol, the register map, the decoders and the
operations, and `python3 -m petctl` is its command line.  Everything runs on
the Python 3.11 standard library except the board transport, which imports
pyftdi when it is opened.

The program runs from the `host` folder, or with `host` on `PYTHONPATH`:

    cd host && python3 -m petctl status
    python3 -m petctl --url ftdi://ftdi:232h/1 counters

## 2. Transports

Two transports carry the bytes, as listed below.

| Option                     | Transport                                                              |
|----------------------------|------------------------------------------------------------------------|
| `--url URL` (default)      | board, through pyftdi (`ftdi://ftdi:232h/1` by default)                 |
| `--sim TO_MODEL FROM_MODEL`| top-level testbench, through two named pipes to the USB bridge model   |

The board transport assumes an FT232H, or channel A of an FT2232H, whose
EEPROM selects the 245 FIFO interface.  It sets the synchronous 245 FIFO bit
mode (0x40) and a latency timer of 2 ms, and a read waits at most 1 s for
its bytes.  This is an assumption: the bridge part is not fixed by the
specification, and the transport has not been run against a board.

The simulation transport sends text lines to the `pipe` command of the
testbench's USB bridge model (`tb/usb_host_model.v`).  The simulation stands
still while the program holds the pipe, so every pause of the program is
sent as a number of usb_clk cycles (60 MHz) and time in the simulation
passes only then.  The lines are listed below.

| Line from the program | Model action and answer                                                   |
|-----------------------|---------------------------------------------------------------------------|
| `send HEX`            | queues the bytes to the FPGA, no answer                                   |
| `receive N`           | waits for N bytes from the FPGA and answers `data HEX`, or after the      |
|                       | model's time-out `timeout HEX` with the bytes that came                   |
| `wait N`              | lets N usb_clk cycles pass, no answer                                     |
| `drain N`             | lets N usb_clk cycles pass and answers `data HEX` with every byte from    |
|                       | the FPGA not yet received, which the model then discards                  |
| `report NAME VALUE`   | prints `usb_host_model: report NAME VALUE`, read by the scenario checks   |
| `log TEXT`            | prints the text in the simulation log                                     |
| `end`                 | returns the port to the command script                                    |

A pipe that closes without `end` fails the script.  The model answers at
most 32,768 bytes per `receive` line and times a line out after 400,000
usb_clk cycles, so the program asks for a long answer in lines of 16,384
bytes.  The command itself is sent once, whatever its length.

## 3. Resynchronization

The host bridge ends a command whose bytes stop coming with a TIMED_OUT
trailer after its command time-out, 2^24 host cycles (279.6 ms) in the
bitstream (Specification, Host Port and Registers, Commands).  The program
brings the command decoder to idle in three steps, `Device.resync()`: it
reads and discards bytes until none come for the quiet time, waits 1.05
times `--command-timeout` without sending, and reads and discards again.
It does so when it opens the port, before the first command, and after an
answer that fails a check of Section 5 with `ProtocolError` or `ShortRead`,
before that error is raised.  The command is never sent again, because a
write may have been done in part.  The times of each transport are listed
below.

| Transport  | Quiet time | `--command-timeout` default | Value of the scenarios                  |
|------------|-----------:|----------------------------:|-----------------------------------------|
| board      | 10 ms      | 0.2796 s (2^24 cycles)      | -                                       |
| simulation | 10 us      | 0.2796 s (2^24 cycles)      | 0.000137 s, above 8,192 host cycles     |

The simulation transport drains with `drain 600` lines until one is answered
without bytes, because the bridge model has no USB latency.  The testbench
builds the design with COMMAND_TIMEOUT = 8,192 host cycles (136.5 us), so a
scenario that runs the program passes `--command-timeout 0.000137`; the
default would let 17,600,000 host cycles pass in the simulation.  At the
start the program prints the number of bytes it discarded when there were
any, and the simulation log shows `petctl resync, N bytes discarded`.

## 4. Commands

The subcommands are listed below.  Register arguments take a name from the
register map (`STATUS`, `REQUEST_COUNT[3]`, `THRESHOLD[15]`) or a word
address, and numbers take a `0x` prefix.  Times are in microseconds.

| Subcommand                                   | Action                                                      |
|----------------------------------------------|-------------------------------------------------------------|
| `identity`                                   | reads ID and VERSION and fails unless ID is "PET1"          |
| `read REG [COUNT] [--fixed] [--expect V...] [--mask M]` | reads words, and fails if they differ from `--expect` |
| `write REG VALUE... [--fixed]`               | writes words                                                |
| `status`                                     | reads and decodes the control and status registers, CAL_COUNT, TIME_BOUND and TRACE_STATUS |
| `flags [--clear]`                            | decodes FLAGS and clears the flags it read                  |
| `counters [--report] [--clear]`              | reads and decodes every counter, CORE_RESET_COUNT included  |
| `library load SLOT FILE`                     | writes the 1,024 coefficients of a model library file; SLOT `free` takes the lowest slot not in LIB_SLOTS_BUSY |
| `commit ID [--slot-a S] [--slot-b S] [--layer M] [--offset-a O] [--offset-b O] [--threshold T] [--rearm R] [--thresholds T x 16] [--rearms R x 16]` | writes LIB_SLOT, LAYER_SELECT, LAYER_OFFSET and every THRESHOLD, then CONFIG_COMMIT |
| `record on [--seg-length N]`, `record off`   | sets SEG_LENGTH and RECORD_ENABLE                           |
| `sync LOG2P TIME`                            | writes SYNC_LOG2P and SYNC_NEXT_TIME, then SYNC_ARM         |
| `wait FIELD [--clear] [--timeout US]`        | polls a STATUS bit (`time_valid`, `frame_lock_a`, ...)      |
| `sleep US`                                   | pauses                                                      |
| `reset DOMAIN...`                            | pulses RESET_CONTROL bits (`cap_l`, `cap_r`, `sys`, `link`, `core`) |
| `spi read ADC REG [--expect V]`, `spi write ADC REG VALUE` | one ADC register transfer, A or B             |
| `trace arm [--kind K] [--value V] [--post-depth N]` | writes the condition and arms the trace              |
| `trace status`, `trace wait`, `trace stop`   | decodes TRACE_STATUS, polls it until done, stops the trace  |
| `trace dump [--out FILE] [--raw FILE] [--label L]` | reads every written entry and decodes it, oldest first |
| `batch FILE`                                 | runs the subcommands of a file, one per line, on one connection |

`commit` fails while a commit is pending, because the shadow registers then
refuse writes.  `library load` reads LIB_SLOTS_BUSY first and writes
nothing to a slot in use.  `spi` waits for ADC set-up done and no transfer
in progress before it writes ADC_SPI_COMMAND, then polls ADC_SPI_READ until
the transfer is done.  `trace dump` refuses to read while the trace is
armed, because the memory refuses reads then.  It reads the entries in one
incrementing read command from index 0, of 4 x TRACE_STATUS next-index words,
or of all 16,384 words when the memory has wrapped.

Three outputs serve the testbench.  `--transcript FILE` writes every write
command as a line of a command script, preceded by `expect_status` when it
was not answered OK, and `flow/scenario_check.py` checks it against the
scenario's configuration.  `trace dump --raw FILE` appends the words read in
the form of the script's `trace_dump` command.  `counters --report` reports
the counters of the accounting identities of `petmodel check`, with the
per-channel counters summed.

## 5. Answer checks

Every answer is checked before it is used, and an answer that fails a check
stops the program with exit status 1 after a resynchronization (Section 3)
for the first five checks.  The checks are listed below.

| Check                                                                          | Error             |
|--------------------------------------------------------------------------------|-------------------|
| the answer has exactly 4 bytes per word read and a 4-byte trailer              | `ShortRead` or `ProtocolError` |
| the trailer starts with 0xA5                                                   | `ProtocolError`   |
| the status is one of 0x00 to 0x05                                              | `ProtocolError`   |
| OK has every word done, any other status (TIMED_OUT included) fewer, BAD_COMMAND none | `ProtocolError` |
| every word after the words done reads zero                                     | `ProtocolError`   |
| the status is OK                                                               | `AccessError`     |
| word 2 of a trace entry has no bit above 7, word 3 is zero, and the type is not 00 | `TraceError`  |

## 6. Tests

The unit tests run with

    python3 -m pytest -q host/tests

They check the encoding against the command table, every decoder against
field values of the specification, the operations against a stand-in of the
host port (`host/tests/fake_port.py`), the pipe lines of the simulation
transport, and planted bad answers (bad trailer, short read, undefined or
inconsistent status, non-zero data after a failure, malformed trace
entries) that must be rejected.

The top-level scenario `host_program` runs the program beside the
simulator (`program` key of `flow/top_sim.sh`), with the batch file
`tests/cases/top/host_program/batch`.  The scenario passes only when the
program exits with status 0, the link equals the model, the counters it
reports meet `petmodel check --counts` and `tb/counter_check.py`, its raw
trace dump meets `flow/trace_check.py`, and its transcript meets
`flow/scenario_check.py`.  The decoded text itself is checked only by the
unit tests.
