# ---------------------------------------------------------------------------
# spares.tcl : spare-cell groups of a level and their reach
# ---------------------------------------------------------------------------
set level      $::env(LEVEL)
set db         $::env(HANDOFF_DB)
set out        $::env(HANDOFF_OUT)
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
set used_file  [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {![file exists $db]} {
    error "spares: no database $db"
}
read_db $db

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "spares: $db holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc read_table {path header} {
    if {![file exists $path]} {
        error "spares: no table $path"
    }
    set input [open $path]
    set lines [split [string trim [read $input]] \n]
    close $input
    if {[lindex $lines 0] ne $header} {
        error "spares: $path does not start with '$header'"
    }
    lmap line [lrange $lines 1 end] {split $line ,}
}

# ---------------------------------------------------------------------------
# Groups and flops
# ---------------------------------------------------------------------------
# Spare cells are found by the names the spare-cell stage gives them
# (spare_<group>_<role>), flops by their cells, as the physical check does.
set groups {}
set flops  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        if {![$inst isPlaced]} {
            error "spares: [$inst getName] is not placed"
        }
        dict lappend groups $group $inst
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        lappend flops $inst
    }
}
if {[dict size $groups] == 0} {
    error "spares $level: no spare group"
}
if {[llength $flops] == 0} {
    error "spares $level: no flop outside the spare groups"
}

# ---------------------------------------------------------------------------
# Cells taken by an ECO
# ---------------------------------------------------------------------------
# SPARE_USED names a list of the level's spare cells that a metal-only ECO
# has taken, one a line, with # for comments.
set used {}
if {$used_file ne ""} {
    if {![file isfile $used_file]} {
        error "spares: no list $used_file"
    }
    set input [open $used_file]
    foreach line [split [read $input] \n] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} $name -> group] || ![dict exists $groups $group]} {
            error "spares $level: $name in $used_file is not a spare cell"
        }
        dict set used $name 1
    }
    close $input
    if {[dict size $used] == 0} {
        error "spares $level: $used_file names no cell"
    }
}

# Own cells, as rows of held_by, instance, group, cell, type, x, y, used
set cells {}
foreach group [lsort -integer [dict keys $groups]] {
    foreach inst [lsort -dictionary [lmap inst [dict get $groups $group] {$inst getName}]] {
        set inst [$block findInst $inst]
        lappend cells [list $level "" spare_$group [$inst getName] [[$inst getMaster] getName] {*}[center $inst] \
            [expr {[dict exists $used [$inst getName]] ? "yes" : "no"}]]
    }
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Each flop's distance to the nearest unused spare cell of each kind of its
# own level, x plus y between cell centres, as in the physical check.
set reach 200.0
set kinds {
    flop  {^sg13g2_\w*df}
    nand2 {^sg13g2_nand2_\d+$}
    nor2  {^sg13g2_nor2_\d+$}
    inv   {^sg13g2_inv_\d+$}
    buf   {^sg13g2_buf_\d+$}
}
set points {}
foreach cell $cells {
    lassign $cell - - - - type x y in_use
    if {$in_use eq "yes"} continue
    foreach {kind pattern} $kinds {
        if {[regexp $pattern $type]} {
            dict lappend points $kind [list $x $y]
        }
    }
}
set worst  [dict map {kind pattern} $kinds {list 0.0 ""}]
set beyond 0
foreach flop $flops {
    lassign [center $flop] fx fy
    set short 0
    foreach kind [dict keys $kinds] {
        set nearest Inf
        if {[dict exists $points $kind]} {
            foreach point [dict get $points $kind] {
                lassign $point px py
                set distance [expr {abs($fx - $px) + abs($fy - $py)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > $reach} {
            set short 1
        }
        if {$nearest > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $nearest [$flop getName]]
        }
    }
    incr beyond $short
}

# ---------------------------------------------------------------------------
# Partitions' groups
# ---------------------------------------------------------------------------
# Each partition instance holds its own copy of the partition's groups. The
# partition's map is moved into the level's coordinates by the instance's
# origin and orientation, and the same move must put every signal pin of
# the partition's pin table on the instance's pin.
array set rotate {
    R0    {x y}     R90   {-y x}     R180  {-x -y}    R270  {y -x}
    MY    {-x y}    MX    {x -y}     MXR90 {y x}      MYR90 {-y -x}
}
proc place {orient origin x y} {
    lassign $origin ox oy
    lassign $::rotate($orient) along_x along_y
    set values [dict create x $x -x [expr {-$x}] y $y -y [expr {-$y}]]
    list [expr {$ox / double($::dbu) + [dict get $values $along_x]}] \
         [expr {$oy / double($::dbu) + [dict get $values $along_y]}]
}

set copies {}
foreach partition $partitions {
    set map  [read_table $out/${partition}_cells.csv "held_by,instance,group,cell,type,x_um,y_um,used"]
    set pins [read_table $::env(PINS_DIR)/${partition}_signals.csv \
        "name,direction,edge,layer,x_um,y_um,width_um,height_um"]
    if {[llength $map] == 0 || [llength $pins] == 0} {
        error "spares: the tables of $partition are empty"
    }
    set instances [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}
    }]
    if {[llength $instances] == 0} {
        error "spares $level: no instance of $partition"
    }
    foreach inst [lsort -dictionary [lmap inst $instances {$inst getName}]] {
        set inst   [$block findInst $inst]
        set orient [$inst getOrient]
        set origin [$inst getOrigin]
        foreach pin $pins {
            lassign $pin name - - - x y
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL"} {
                error "spares: [$inst getName] has no pin $name"
            }
            lassign [place $orient $origin $x $y] px py
            set box [$iterm getBBox]
            set cx  [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
            set cy  [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
            if {abs($px - $cx) > 0.001 || abs($py - $cy) > 0.001} {
                error [format "spares: pin %s of %s moves to %.3f %.3f, but lies at %.3f %.3f" \
                    $name [$inst getName] $px $py $cx $cy]
            }
        }
        foreach row $map {
            lassign $row held_by - group cell type x y in_use
            lappend cells [list $held_by [$inst getName] $group $cell $type {*}[place $orient $origin $x $y] $in_use]
        }
        dict lappend copies $partition [$inst getName]
    }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
file mkdir $out
set output [open $out/${level}_cells.csv w]
puts $output "held_by,instance,group,cell,type,x_um,y_um,used"
foreach cell $cells {
    puts $output [join [lreplace $cell 5 6 {*}[lmap value [lrange $cell 5 6] {format %.3f $value}]] ,]
}
close $output

# One row a group: cell types with their counts, the mean of the centres
# and the number of cells in use
set summary {}
foreach cell $cells {
    lassign $cell held_by instance group - type x y in_use
    dict lappend summary [list $held_by $instance $group] [list $type $x $y $in_use]
}
set output [open $out/${level}_groups.csv w]
puts $output "held_by,instance,group,cells,types,x_um,y_um,used"
dict for {key members} $summary {
    set types {}
    foreach member $members {
        dict incr types [lindex $member 0]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    puts $output [format "%s,%d,%s,%.3f,%.3f,%d" [join $key ,] [llength $members] \
        [join [lmap {type count} [lsort -stride 2 $types] {expr {"$type:$count"}}] " "] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [llength [lsearch -all -exact -index 3 $members yes]]]
}
close $output

set own [llength [lmap cell $cells {expr {[lindex $cell 0] eq $level ? 1 : [continue]}}]]
set output [open $out/${level}_reach.txt w]
puts $output [format "%-24s %s" level $level]
puts $output [format "%-24s %d (%d cells)" "own groups" [dict size $groups] $own]
puts $output [format "%-24s %d%s" "own cells in use" [dict size $used] [expr {$used_file ne "" ? " (listed in $used_file)" : ""}]]
puts $output [format "%-24s %d" flops [llength $flops]]
dict for {kind value} $worst {
    puts $output [format "%-24s %.1f um (%s)" "worst to unused $kind" {*}$value]
}
puts $output [format "%-24s %d (of an unused cell of some kind)" [format "flops beyond %.0f um" $reach] $beyond]
dict for {partition instances} $copies {
    set count [llength [lsort -unique [lmap cell $cells {
        expr {[lindex $cell 0] eq $partition ? [lindex $cell 2] : [continue]}
    }]]]
    puts $output [format "%-24s %d groups in each of %s" "held by $partition" $count [join $instances " "]]
}
close $output
puts [exec cat $out/${level}_reach.txt]
