# petctl: Host Program

## 1. Design

`petctl` drives the prototype from a host computer over the USB FIFO.  It
encodes the commands of the host port (Specification, Host Port and
Registers), checks and decodes every answer, and names the registers and
fields of the Interface Specification (Register map).  The package
`petctl` holds the protocol, the register map, the decoders and the
operations, and `python3 -m petctl` is its command line.  Everything runs on
the Python 3.11 standard library except the board transport, which imports
pyftdi when it is opened, and the `window` checks, which run `petmodel`.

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
answer that fails a check of Section 6 with `ProtocolError` or `ShortRead`,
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
| `window status`                              | reads and decodes the sample window's registers and SEGMENTS_PLAYED |
| `window check --config FILE [--save FILE]`   | snapshots the next segment and checks its records against the model (Section 5) |
| `window play FILE --config FILE [--time T] [--count N] [--stride S]` | plays a segment file and checks the played segments against the model |
| `window save FILE`                           | writes the stored snapshot as a segment file                |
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
per-channel counters summed.  SEGMENTS_PLAYED (0x0031) is read apart from the
other counters.  When its address is unmapped, as in a bitstream without the
sample window, `counters` says so and leaves it out of the report, and the
counts file then gives the identity without played segments.

## 5. Sample window

The `window` commands check the chip against the bit-exact model on the
board.  `window check` and `window play` run `petmodel process --segment`
with `--rejects` and `--triggers` (Specification, Section 13.7) on the
samples of each segment checked.  `--config` names a model configuration
file whose `library` and `config` directives hold what the host loaded and
committed, because the library window reads zero and the model cannot learn
the libraries from the module.  The configuration of a segment is the one
named by its marker's identifier.  The program runs `--petmodel`, else
`PETMODEL`, else `build/model/petmodel` of the repository, and a missing
program fails the check.  The model's files go to a temporary folder, or to
`--work DIR`, where they are kept.  Whole-window reads and writes are one
incrementing command of 16,384 words each.

`window check` takes the steps below, and every step that does not come
true fails the check.

| Step | Action                                                                                       |
|------|----------------------------------------------------------------------------------------------|
| 1    | reads OVERRUN_COUNT and MARKERS_LOST                                                           |
| 2    | arms the trace on a marker with flag bit 5 (kind 4, value 0x20, `--post-depth`, 2,048)        |
| 3    | writes WINDOW_MODE 1 and polls WINDOW_STATUS until complete; cut short, a snapshot disarmed without completing or `--timeout` (100,000 us) fails, and at the time-out the snapshot is disarmed and the trace stopped |
| 4    | polls TRACE_STATUS until done                                                                 |
| 5    | reads SNAPSHOT_TIME, SNAPSHOT_INFO and the window, and writes `--save FILE`                   |
| 6    | reads the trace; the condition marker must have the snapshot's time, and a MARKER entry must follow it |
| 7    | runs the model with every request admitted and places its request samples on the ACT entries |
| 8    | runs the model again with the rejects of those ACT entries and compares marker and records    |
| 9    | reads OVERRUN_COUNT and MARKERS_LOST again; a change fails                                    |

The records of the segment are the RECORD entries between its marker and
the next MARKER entry.  Bit 6 of the marker is left out of the comparison,
because the one-segment model always starts after a reset.  The ACT entries
carry no sample time, so the program lays the model's request samples, in
order, on consecutive ACT entries that carry a request.  An entry that
waited behind records and markers merges the masks of several samples, so
it may take several samples but never one channel twice.  The ACT entries of
a segment can come before its marker when a backlog delays the marker, but
never after the next marker, so the program tries every start in the trace
that ends before the next marker.  No fit fails the check.  Several fits
that give different rejects fail it as undecided, and several that agree are
taken.  A reject bit of an ACT entry goes to the sample of its group with a
request on that channel.

`window play` needs RECORD_ENABLE clear.  It reads SEGMENTS_PLAYED and the
two guard counters, writes the window and reads it back, writes PLAY_LENGTH,
PLAY_COUNT, PLAY_TIME and PLAY_STRIDE in one command, arms the trace as
above (post depth 4,095), polls WINDOW_STATUS for bit 6 (bridge empty) and
writes WINDOW_MODE 2 again while it is refused, up to `--timeout`.  When
WINDOW_STATUS bit 4 has cleared it stops the trace if it is still armed, and
checks every played segment whose marker and next marker the trace holds,
each at its played time with seg_flags 0x20.  The last played segment has
no next marker and is listed as not checked, so `--count` defaults to 2.
The check fails when a checked segment differs, when no segment was
checked, when SEGMENTS_PLAYED did not rise by the count or when a guard
counter moved.  Played times must stay inside 48 bits, because the model
does not wrap them.

`window save` requires WINDOW_STATUS complete with neither armed nor storing
set.  A window write after the snapshot, by `window play` or by hand, is not
seen, and the file then holds the written samples.

## 6. Answer checks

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

## 7. Tests

The unit tests run with

    python3 -m pytest -q host/tests

They check the encoding against the command table, every decoder against
field values of the specification, the operations against a stand-in of the
host port (`host/tests/fake_port.py`), the pipe lines of the simulation
transport, and planted bad answers (bad trailer, short read, undefined or
inconsistent status, non-zero data after a failure, malformed trace
entries) that must be rejected.

The window tests attach a stand-in of the sample window
(`host/tests/fake_window.py`) that completes a snapshot or a playback at
once and leaves a trace built from `petmodel process` on a seeded stimulus,
so they need `build/model/petmodel` (or `PETMODEL`) and fail without it;
`make step-host-tests` builds the model first.  The good cases are a
snapshot, one behind a backlog with three ACT entries before the marker and
one merged ACT entry, one with rejects, and a playback of three segments
with and without refused starts.  The planted bad inputs, each of which must
fail, are a flipped record bit, a missing next marker, a reject in the trace
that the records do not show and a record missing without a reject, a
request that the model does not have, a cut-short snapshot, a moved
OVERRUN_COUNT and MARKERS_LOST, a condition marker of another time, a
snapshot that never completes, a missing `petmodel`, and for playback a
flipped record, SEGMENTS_PLAYED short by one, a single played segment, a
refused window write, starts refused until the time-out and recording on.

The top-level scenario `host_program` runs the program beside the
simulator (`program` key of `flow/top_sim.sh`), with the batch file
`tests/cases/top/host_program/batch`.  The scenario passes only when the
program exits with status 0, the link equals the model, the counters it
reports meet `petmodel check --counts` and `tb/counter_check.py`, its raw
trace dump meets `flow/trace_check.py`, and its transcript meets
`flow/scenario_check.py`.  The decoded text itself is checked only by the
unit tests.
