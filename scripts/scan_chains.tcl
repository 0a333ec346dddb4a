# ============================================================================
# scan_chains.tcl : scan chain table of a database
# ============================================================================

# Usage: SCAN_DB=<db.odb> SCAN_OUT=<folder> openroad -exit scripts/scan_chains.tcl
# Writes chains.txt, with the hops between clock gate regions and the
# flop-to-flop span of each chain, and flush.args, the plusargs of the
# flush bench.

source flow/settings.tcl
read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set out   $::env(SCAN_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The scan stops that a net reaches through buffers and inverters: scan
# flops' SI and scan output ports. Functional loads end a branch. Returns
# {kind stop inversions} for a single stop, else {none "" 0}.
proc next_stop {net} {
    set stops {}
    set front [list $net 0]
    while {[llength $front]} {
        set next {}
        foreach {net inversions} $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName] $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend stops [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]
                }
            }
        }
        set front $next
    }
    if {[llength $stops] != 1} {
        return [list none "" 0]
    }
    return [lindex $stops 0]
}

# The clock gate that a register pin hangs behind, or the clock port where
# no gate lies between them
proc clock_region {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set faults 0
set on_chain 0
set table [open $out/chains.txt w]
set args  [open $out/flush.args w]
puts $table [format "%-6s %-9s %7s %10s %9s %8s %10s %9s  %s" chain clock flops inverters inverted regions crossings "span um" "last flop"]
set dbu [$block getDbUnitsPerMicron]
set all_crossings 0
dict for {clock numbers} $scan_chains {
    foreach number $numbers {
        set port [$block findBTerm "scan_in\[$number\]"]
        lassign [next_stop [$port getNet]] kind stop inversions
        set length 0
        set last ""
        set regions {}
        set crossings 0
        set region ""
        set span 0
        set previous ""
        while {$kind eq "flop" && $length <= $scan_flops} {
            incr length
            set last [$stop getName]
            set location [$stop getLocation]
            if {$previous ne ""} {
                incr span [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
            }
            set previous $location
            set next_region [clock_region [$stop findITerm CLK]]
            if {$length > 1 && $next_region ne $region} {
                incr crossings
            }
            set region $next_region
            if {$region ni $regions} {
                lappend regions $region
            }
            lassign [next_stop [[$stop findITerm QN] getNet]] kind stop more
            incr inversions $more
        }
        if {$kind ne "port" || $stop ne "scan_out\[$number\]"} {
            puts "FAIL scan_chains: chain $number breaks after $length flops"
            incr faults
            continue
        }
        incr on_chain $length
        set inverted [expr {($length + $inversions) % 2}]
        incr all_crossings $crossings
        puts $table [format "%-6s %-9s %7d %10d %9d %8d %10d %9.0f  %s" $number $clock $length $inversions $inverted \
            [llength $regions] $crossings [expr {$span / double($dbu)}] $last]
        puts $args "+clock$number=$clock +length$number=$length +inverted$number=$inverted"
    }
}
close $table
close $args

puts "scan_chains: $on_chain of $scan_flops scan flops on the chains, $all_crossings hops between clock regions"
if {$on_chain != $scan_flops} {
    puts "FAIL scan_chains: [expr {$scan_flops - $on_chain}] scan flops are on no chain"
    incr faults
}
if {$faults} { exit 1 }
