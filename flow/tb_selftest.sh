#!/usr/bin/env bash
# ============================================================================
# tb_selftest.sh : testbench checks against planted faults
# ============================================================================
# usage: flow/tb_selftest.sh [verilator]   (Verilator: the unwritten read only)
set -uo pipefail

cd "$(dirname "$0")/.."
mode=${1:-icarus}
[[ $mode == icarus || $mode == verilator ]] || { echo "usage: flow/tb_selftest.sh [verilator]"; exit 1; }
work=build/top/tb_selftest
[[ $mode == verilator ]] && work+=_verilator
rm -rf "$work" && mkdir -p "$work"
passed=0; failed=0

source flow/expect.sh

# top-level testbench from power-up: SIWU# at the pin and the sys port after
# its release, each with a planted fault, judged as flow/top_sim.sh does
short=$work/short
mkdir -p "$short"
build/model/petmodel stimulus --count 4000 --seed 1 --rate 0 --out "$short/stim.hex" --truth "$short/truth.txt" \
    > /dev/null
printf 'read 0000 50455431\nwait_cycles 2400\n' > "$short/host.cmd"
printf 'read 0000 50455431\nwait_cycles 3600\n' > "$short/host_long.cmd"
simulator=(vvp -n)
testbench=sim/icarus-fpga/tb_top.vvp
short_run() {
    local script=$1; shift
    [[ -f $short/$testbench ]] || { echo "no testbench build $testbench, see $short/build.log"; return 1; }
    (cd "$short" && "${simulator[@]}" "$testbench" +usb_script="$script" +link_bits=link.bits +drain_us=1 "$@") \
        > "$short/sim.log" 2>&1
    grep -E '^(tb: (.*SIWU|.*sys port|port monitor|host script failures)|usb_host_model: (FAIL|  word))' "$short/sim.log"
    grep -q '^tb: run complete' "$short/sim.log" &&
        grep -q '^tb: host script failures 0$' "$short/sim.log" &&
        grep -q '^tb: USB SIWU# high at [1-9][0-9]* host edges, low or unknown at 0$' "$short/sim.log" &&
        (( $(grep -c '^tb: port monitor .* releases [0-9]' "$short/sim.log") == 4 ))
}

# A trace entry that nothing wrote since power-up reads as undefined data.
# Read at the pins against zero, which the FPGA cells give in Verilator, it
# must fail the script with the behavioral cells: X in Icarus, their poison
# word in Verilator.
printf 'read 0000 50455431\nread 4000 00000000\nwait_cycles 2400\n' > "$short/host_unwritten.cmd"
if [[ $mode == verilator ]]; then
    [[ -x build/top/sim/verilator-behav/obj/tb_top ]] || flow/top_sim.sh build verilator behav > "$short/build.log" 2>&1
    mkdir -p "$short/sim" && ln -s "$(pwd)/build/top/sim/verilator-behav" "$short/sim/verilator-behav"
    simulator=()
    testbench=sim/verilator-behav/obj/tb_top
    expect pass verilator_behav_good      ''                  short_run host.cmd
    expect fail verilator_behav_unwritten 'read data differ'  short_run host_unwritten.cmd
    echo "$passed passed, $failed failed"
    (( failed == 0 )); exit
fi
TOP_SIM_OUT=$short flow/top_sim.sh build icarus behav > "$short/build.log" 2>&1
testbench=sim/icarus-behav/tb_top.vvp
expect pass icarus_behav_good         ''                  short_run host.cmd
expect fail icarus_behav_unwritten    'read data differ'  short_run host_unwritten.cmd

TOP_SIM_OUT=$short flow/top_sim.sh build icarus fpga >> "$short/build.log" 2>&1
testbench=sim/icarus-fpga/tb_top.vvp
expect pass short_good          ''                                       short_run host.cmd
expect fail short_siwu_low      'SIWU# is 0 at a host edge'              short_run host.cmd +siwu_low_us=20
expect fail short_sys_hold      'sys port took no transfer in 4096'      short_run host_long.cmd +plant_sys_hold=5000

# The event table takes the bit clock stops of both sides, which this
# script never raises, and stops a run at a name it does not hold.
printf '1 0 bitclock_stop_a 5\n2 0 bitclock_stop_b 5\n' > "$short/bitclock.events"
printf '1 0 bitclock_stop_c 5\n' > "$short/unknown.events"
event_run() {
    local status=0
    short_run "$@" || status=1
    grep -- 'tb: unknown event' "$short/sim.log"
    return $status
}
expect pass short_event_names   ''                               event_run host.cmd +events=bitclock.events
expect fail short_event_unknown 'unknown event bitclock_stop_c'  event_run host.cmd +events=unknown.events

# series words through the sample window, which keeps bits 27:16 and 11:0,
# so the read-back passes only under that mask
printf 'read 0000 50455431\nwrite_series c000 64 7\nread_series c000 64 7 0fff0fff\nwait_cycles 2400\n' \
    > "$short/host_series.cmd"
printf 'read 0000 50455431\nwrite_series c000 64 7\nread_series c000 64 7\nwait_cycles 2400\n' \
    > "$short/host_series_unmasked.cmd"
expect pass short_series        ''                                       short_run host_series.cmd
expect fail short_series_mask   'read data differ'                       short_run host_series_unmasked.cmd

# port monitor checks, each failed by its own planted fault; a plant run
# counts as failed only when every failure of the run is that check's
printf 'read 0000 50455431\nevent 1\nwait_mark 8\nwait_cycles 2400\n' > "$short/host_link.cmd"
printf '1 0 reset_link 2\n' > "$short/link.events"
short_plant() {
    local message=$1 failures fired; shift
    short_run "$@" > /dev/null
    grep -E -- "planted|$message" "$short/sim.log"
    failures=$(sed -n 's/^tb: host script failures \([0-9]*\)$/\1/p' "$short/sim.log")
    fired=$(grep -c -- "$message" "$short/sim.log")
    echo "failures ${failures:-none}, of them the planted check $fired"
    [[ $failures != "$fired" ]]
}
port_plant() { local name=$1 message=$2; shift 2; expect fail "$name" "$message" short_plant "$message" "$@"; }

expect pass short_link_good     ''                                       short_run host_link.cmd +events=link.events
port_plant short_sys_in_reset    'sys port presented CONTROL in a sys reset'                          host.cmd +plant_sys_in_reset=3
port_plant short_sys_late        'sys port took the transfer waiting at the release late'             host.cmd +plant_sys_hold=2
port_plant short_sys_value       'sys port took a CONTROL value that differs from the register'       host.cmd +plant_sys_value
port_plant short_link_in_reset   'link port read a symbol in a link reset'                            host.cmd +plant_link_in_reset=3
port_plant short_link_writes     'link crossing accepted a symbol after the core side saw the flush'  host.cmd +plant_link_writes=6
port_plant short_link_unwritten  'link port read a symbol that core did not write after the flush'    host_link.cmd \
    +events=link.events +plant_link_read=30
port_plant short_cap_a_in_reset  'capture A wrote the alignment FIFO in its reset'                    host.cmd +plant_cap_l_in_reset=3
port_plant short_cap_b_in_reset  'capture B wrote the alignment FIFO in its reset'                    host.cmd +plant_cap_r_in_reset=3
port_plant short_release_count   'port monitor lost count of its releases'                            host.cmd +plant_release_count

echo "$passed passed, $failed failed"
(( failed == 0 ))
