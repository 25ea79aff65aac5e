# Reset-domain check of the lock inputs on a gate netlist (OpenSTA)
#
# A low lock may act asynchronously on its own link domain. On clk_core it may
# only set the first stage of a loss synchronizer, whose output goes to the
# D pin of one core flop that no lock reaches. Any other core flop that a lock
# clears or sets would change mid-cycle under logic that samples it on
# core_rst_n. In test mode the locks are ignored by logic, which this walk
# does not take into account, so it is the stricter view.

set netlist [expr {[info exists ::env(LOCK_NETLIST)] ? $::env(LOCK_NETLIST) : "build/evb_slice/synth.v"}]
set top [expr {[info exists ::env(LOCK_TOP)] ? $::env(LOCK_TOP) : "evb_slice"}]
set locks [expr {[info exists ::env(LOCK_PORTS)] ? $::env(LOCK_PORTS) : "rxa_lock rxb_lock tx_lock"}]
set core_clock [expr {[info exists ::env(LOCK_CORE_CLOCK)] ? $::env(LOCK_CORE_CLOCK) : "clk_core"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

proc fail {text} {
    puts "lock_resets: FAIL: $text"
    exit 1
}

foreach file [list $netlist $cell_lib $sram_lib] {
    if {![file isfile $file]} { fail "missing $file" }
}
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_verilog $netlist
    link_design $top
} message]} {
    fail "netlist $netlist not read: $message"
}

set async_pins {RESET_B SET_B RESET SET}

proc is_register {inst} {
    return [expr {[llength [get_pins -quiet -of_objects $inst -filter "is_clock==1"]] > 0}]
}

proc output_nets {inst} {
    set nets {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        foreach net [get_nets -quiet -of_objects $pin] { lappend nets $net }
    }
    return $nets
}

proc loads_of {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    return $loads
}

# Registers whose output a low lock changes: through logic to a set or reset
# pin, directly or behind other such registers
set reached {}
set seen {}
set queue {}
foreach lock $locks {
    set port [get_ports -quiet $lock]
    if {[llength $port] != 1} { fail "no port $lock" }
    lappend queue {*}[get_nets -quiet $lock]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    foreach pin [loads_of $net] {
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] != 1} { continue }
        if {[is_register $inst]} {
            if {[lsearch -exact $async_pins [get_property $pin lib_pin_name]] < 0} { continue }
            dict set reached [get_full_name $inst] $inst
        }
        lappend queue {*}[output_nets $inst]
    }
}
if {![dict size $reached]} { fail "no register is reset by $locks" }

# Whether a register's clock comes from the core clock port, through
# buffers, muxes and clock gates
proc on_core_clock {inst} {
    global core_clock
    set queue [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
    set seen {}
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[dict exists $seen [get_full_name $net]]} { continue }
            dict set seen [get_full_name $net] 1
            if {[get_full_name $net] eq $core_clock} { return 1 }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [get_cells -quiet -of_objects $driver]
                if {[llength $cell] != 1} { continue }
                if {[is_register $cell]} {
                    lappend queue {*}[get_pins -quiet -of_objects $cell -filter "is_clock==1"]
                } else {
                    lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction==input"]
                }
            }
        }
    }
    return 0
}

set first_stages 0
set misses {}
dict for {name inst} $reached {
    if {![on_core_clock $inst]} { continue }
    # Scan data pins load it only in shift
    set loads {}
    foreach net [output_nets $inst] {
        foreach load [loads_of $net] {
            if {[get_property $load lib_pin_name] ne "SCD"} { lappend loads $load }
        }
    }
    set ok 0
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set target [get_cells -quiet -of_objects $load]
        if {[llength $target] == 1 && [is_register $target] && [get_property $load lib_pin_name] eq "D"
            && ![dict exists $reached [get_full_name $target]] && [on_core_clock $target]} {
            set ok 1
        }
    }
    if {$ok} {
        incr first_stages
    } else {
        lappend misses "$name ([llength $loads] loads)"
    }
}

puts "lock_resets netlist $netlist"
puts "lock_resets registers changed by a low lock: [dict size $reached]"
puts "lock_resets loss synchronizer first stages on $core_clock: $first_stages"
foreach miss [lsort $misses] {
    puts "lock_resets miss: core register reset by a lock, not a first stage: $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] core registers are reset by a lock outside a loss synchronizer"
}
if {$first_stages == 0} { fail "no loss synchronizer on $core_clock" }
puts "lock_resets: PASS"
exit 0
