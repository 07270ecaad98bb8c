# ---------------------------------------------------------------------------
# wires.tcl : DEF net wiring read as segments, vias and patches
# ---------------------------------------------------------------------------
# The router writes every segment, via and patch as a path of its own. A
# wire is handled here as that list of pieces:
#   segment LAYER X1 Y1 X2 Y2 EXT1 EXT2   (EXT is -1 for the default)
#   via     LAYER VIA X Y                 (LAYER is the one the path was on)
#   patch   LAYER X Y DX1 DY1 DX2 DY2

# Net statements of a DEF's NETS section, by net name
proc def_nets {file} {
    set input [open $file]
    set text  [read $input]
    close $input
    if {![regexp -indices {\nNETS \d+ ;\n} $text start] || ![regexp -indices {\nEND NETS} $text end]} {
        error "$file has no NETS section"
    }
    set section [string range $text [lindex $start 1] [lindex $end 0]]
    set nets [dict create]
    foreach statement [regexp -all -inline {\n\s*- [^;]*;} "\n$section"] {
        set words [regexp -all -inline {\S+} $statement]
        dict set nets [lindex $words 1] $words
    }
    return $nets
}

# Pieces of one net statement
proc wire_pieces {words} {
    set tech   [[ord::get_db] getTech]
    set block  [ord::get_db_block]
    set pieces {}
    set start  [lsearch -exact $words ROUTED]
    if {$start < 0} {
        return {}
    }
    set layer ""
    set point {}
    for {set index [expr {$start + 1}]} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            ( {
                set close  [lsearch -exact -start $index $words )]
                set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                lassign $point x y ext
                if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                set next_ext [expr {[llength $values] == 3 ? [lindex $values 2] : -1}]
                if {[llength $point] == 3} {
                    lappend pieces [list segment $layer {*}[lrange $point 0 1] $x $y [lindex $point 2] $next_ext]
                }
                set point [list $x $y $next_ext]
                set index $close
            }
            RECT {
                lappend pieces [list patch $layer {*}[lrange $point 0 1] {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]]
                set index [expr {$index + 6}]
            }
            NEW {
                incr index
                set layer [lindex $words $index]
                set point {}
            }
            ; {
                break
            }
            MASK - VIRTUAL - TAPER - TAPERRULE - STYLE {
                error "unsupported wiring word $word"
            }
            default {
                if {$index == $start + 1} {
                    set layer $word
                    continue
                }
                set via [$tech findVia $word]
                if {$via eq "NULL"} {
                    set via [$block findVia $word]
                }
                if {$via eq "NULL"} {
                    error "unknown via $word"
                }
                lappend pieces [list via $layer $word {*}[lrange $point 0 1]]
                set layer [expr {[[$via getBottomLayer] getName] eq $layer ?
                                 [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
                set point [list {*}[lrange $point 0 1] -1]
            }
        }
    }
    return $pieces
}

# Lowest metal of a piece
proc bottom_layer {piece} {
    if {[lindex $piece 0] eq "via"} {
        return [[[find_via [lindex $piece 2]] getBottomLayer] getName]
    }
    lindex $piece 1
}

proc find_via {name} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    return $via
}

# Rectangles of a piece: a list of {LAYER X1 Y1 X2 Y2}
proc piece_rects {piece} {
    set tech [[ord::get_db] getTech]
    switch [lindex $piece 0] {
        segment {
            lassign $piece kind layer x1 y1 x2 y2 ext1 ext2
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            if {$ext1 < 0} { set ext1 $half }
            if {$ext2 < 0} { set ext2 $half }
            if {$x1 > $x2 || $y1 > $y2} {
                lassign [list $x2 $y2 $x1 $y1 $ext2 $ext1] x1 y1 x2 y2 ext1 ext2
            }
            if {$y1 == $y2} {
                return [list [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]]
            }
            return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]]
        }
        via {
            lassign $piece kind layer name x y
            set rects {}
            foreach box [[find_via $name] getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $rects
        }
        patch {
            lassign $piece kind layer x y dx1 dy1 dx2 dy2
            return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

proc rects_touch {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Pieces written into a wire, each as a path of its own
proc encode_pieces {wire pieces} {
    set tech    [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece $pieces {
        switch [lindex $piece 0] {
            segment {
                lassign $piece kind layer x1 y1 x2 y2 ext1 ext2
                $encoder newPath [$tech findLayer $layer] ROUTED
                if {$ext1 < 0} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
                if {$ext2 < 0} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
            }
            via {
                lassign $piece kind layer name x y
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                set via [$tech findVia $name]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [[ord::get_db_block] findVia $name]
                }
            }
            patch {
                lassign $piece kind layer x y dx1 dy1 dx2 dy2
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

proc root {parent index} {
    while {[lindex $parent $index] != $index} {
        set index [lindex $parent $index]
    }
    return $index
}

# Groups of pieces joined by touching metal or cuts, as lists of indices
proc piece_groups {pieces} {
    set rects {}
    set owner {}
    foreach piece $pieces index [lsearch -all $pieces *] {
        foreach rect [piece_rects $piece] {
            lappend rects $rect
            lappend owner $index
        }
    }
    set parent [lsearch -all $pieces *]
    foreach a $rects owner_a $owner i [lsearch -all $rects *] {
        foreach b [lrange $rects [expr {$i + 1}] end] owner_b [lrange $owner [expr {$i + 1}] end] {
            if {[rects_touch $a $b]} {
                lset parent [root $parent $owner_a] [root $parent $owner_b]
            }
        }
    }
    set groups [dict create]
    foreach index [lsearch -all $pieces *] {
        dict lappend groups [root $parent $index] $index
    }
    dict values $groups
}

# Pieces that touch a pin's box on Metal1
proc pin_rect {iterm} {
    set box [$iterm getBBox]
    list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pieces_on_pin {pieces pin} {
    set found {}
    foreach piece $pieces index [lsearch -all $pieces *] {
        foreach rect [piece_rects $piece] {
            if {[rects_touch $rect $pin]} {
                lappend found $index
                break
            }
        }
    }
    return $found
}

# Points where a piece ends, with the metal layers it reaches there
proc piece_points {piece} {
    switch [lindex $piece 0] {
        segment {
            lassign $piece kind layer x1 y1 x2 y2
            return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        }
        via {
            lassign $piece kind layer name x y
            set via [find_via $name]
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
    }
    return {}
}

# New wiring joined to an old wire in the way the extractor follows it: an
# old segment that a new piece meets between its ends is split there, and a
# point off the old segment's centre line, or off the point that an old via
# or patch stands on, gets a jumper of no extension inside the two shapes. Returns the old pieces, split,
# and the jumpers.
proc join_pieces {old new} {
    set tech   [[ord::get_db] getTech]
    set splits [dict create]
    set jumpers {}
    foreach piece $new {
        foreach point [piece_points $piece] {
            lassign $point layer x y
            foreach old_piece $old index [lsearch -all $old *] {
                set rects [lmap rect [piece_rects $old_piece] {expr {[lindex $rect 0] eq $layer ? $rect : [continue]}}]
                if {$rects eq ""} continue
                lassign [lindex $rects 0] rect_layer rx1 ry1 rx2 ry2
                if {$x < $rx1 || $x > $rx2 || $y < $ry1 || $y > $ry2} continue
                if {[lindex $old_piece 0] eq "segment"} {
                    lassign $old_piece kind segment_layer x1 y1 x2 y2
                    if {$y1 == $y2} {
                        set along [expr {max(min($x1, $x2), min($x, max($x1, $x2)))}]
                        set foot  [list $along $y1]
                    } else {
                        set along [expr {max(min($y1, $y2), min($y, max($y1, $y2)))}]
                        set foot  [list $x1 $along]
                    }
                    if {$foot ne [list $x1 $y1] && $foot ne [list $x2 $y2]} {
                        dict lappend splits $index $foot
                    }
                } elseif {[lindex $old_piece 0] eq "via"} {
                    set foot [lrange $old_piece 3 4]
                } else {
                    set foot [lrange $old_piece 2 3]
                }
                lassign $foot fx fy
                if {$fx != $x && $fy != $y} {
                    lappend jumpers [list segment $layer $fx $fy $x $fy 0 0] [list segment $layer $x $fy $x $y 0 0]
                } elseif {$fx != $x || $fy != $y} {
                    lappend jumpers [list segment $layer $fx $fy $x $y 0 0]
                }
            }
        }
    }
    set result {}
    foreach piece $old index [lsearch -all $old *] {
        if {![dict exists $splits $index]} {
            lappend result $piece
            continue
        }
        lassign $piece kind layer x1 y1 x2 y2 ext1 ext2
        set horizontal [expr {$y1 == $y2}]
        set stops [lsort -unique -integer [lmap foot [dict get $splits $index] {lindex $foot [expr {$horizontal ? 0 : 1}]}]]
        set start [expr {$horizontal ? $x1 : $y1}]
        set end   [expr {$horizontal ? $x2 : $y2}]
        if {$start > $end} {
            set stops [lreverse $stops]
        }
        set previous $start
        set previous_ext $ext1
        foreach stop [concat $stops [list $end]] {
            set next_ext [expr {$stop == $end ? $ext2 : -1}]
            if {$horizontal} {
                lappend result [list segment $layer $previous $y1 $stop $y1 $previous_ext $next_ext]
            } else {
                lappend result [list segment $layer $x1 $previous $x1 $stop $previous_ext $next_ext]
            }
            set previous $stop
            set previous_ext -1
        }
    }
    list $result $jumpers
}
