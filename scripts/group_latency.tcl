# ---------------------------------------------------------------------------
# group_latency.tcl : clock latency of every sink, by leaf driver
# ---------------------------------------------------------------------------
source flow/corners.tcl
read_db $::env(LATENCY_DB)
source flow/settings.tcl
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(LATENCY_SPEF_DIR)/$name.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/constraints.tcl

# Every clock sink of core_clk, registers, clock gates, SRAMs and partition
# pins alike, with the instance that drives its clock net
set times [dict get [::clock_arrival::latencies] core_clk]
set output [open $::env(LATENCY_OUT) w]
puts $output "sink\tdriver\tslow_ps\tfast_ps"
set count 0
dict for {pin corners} $times {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
        error "group_latency: [get_full_name $pin] lacks a corner"
    }
    set net    [$pin net]
    set driver "-"
    if {$net ne "NULL"} {
        foreach other [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction==output"] {
            set driver [get_full_name [get_cells -of_objects $other]]
        }
    }
    puts $output [format "%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $driver \
        [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
    incr count
}
close $output
puts "group_latency: $count sinks written to $::env(LATENCY_OUT)"
