# ---------------------------------------------------------------------------
# join_gaps.tcl : close the router's gaps between two vias
# ---------------------------------------------------------------------------
# The detailed router once wrote an H-tree net whose Metal4 piece between
# a Via3 and a Via4 on one track came out as a single point, and wrote it so
# again when the net was routed a second time. Its own connectivity check
# passed, while the extraction found the net in two pieces. Such a point
# becomes a segment to the nearest via or wire end of the net on the same
# track and layer.

proc wire_points {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    set paths {}
    set path {}
    set ends {}
    while {1} {
        set op [lindex $opcodes [$decoder next]]
        if {$op in {PATH JUNCTION SHORT VWIRE END_DECODE}} {
            if {[llength $path]} {
                lappend paths $path
            }
            if {$op eq "END_DECODE"} break
            set layer [$decoder getLayer]
            set path [list $layer]
            continue
        }
        switch $op {
            POINT {
                lappend path [$decoder getPoint]
                dict lappend ends [$layer getName] [lrange [$decoder getPoint] 0 1]
            }
            POINT_EXT {
                lappend path [lrange [$decoder getPoint_ext] 0 1]
                dict lappend ends [$layer getName] [lrange [$decoder getPoint_ext] 0 1]
            }
            VIA - TECH_VIA {
                set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set top [$via getTopLayer]
                set point [lindex $path end]
                if {[llength $point] == 2} {
                    dict lappend ends [$top getName] $point
                }
                set layer $top
                lappend path VIA
            }
            RECT {
                lappend path RECT
            }
        }
    }
    return [list $paths $ends]
}

proc join_gaps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    lassign [wire_points $wire] paths ends
    set joins {}
    foreach path $paths {
        if {[llength $path] != 2 || [lindex $path 1] in {VIA RECT}} continue
        lassign $path layer point
        lassign $point x y
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set best {}
        set distance {}
        foreach end [dict get $ends [$layer getName]] {
            lassign $end end_x end_y
            if {$end_x == $x && $end_y == $y} continue
            if {$vertical ? $end_x != $x : $end_y != $y} continue
            set length [expr {abs($end_x - $x) + abs($end_y - $y)}]
            if {$distance eq "" || $length < $distance} {
                set best $end
                set distance $length
            }
        }
        if {$best ne ""} {
            lappend joins [list $layer $x $y {*}$best]
        }
    }
    if {![llength $joins]} {
        return 0
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach join $joins {
        lassign $join layer x0 y0 x1 y1
        $encoder newPath $layer ROUTED
        $encoder addPoint $x0 $y0
        $encoder addPoint $x1 $y1
        puts "join_gaps: [$net getName] joined on [$layer getName] from ($x0 $y0) to ($x1 $y1)"
    }
    $encoder end
    return [llength $joins]
}
