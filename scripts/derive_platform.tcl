#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file normalize [file join $::env(FLOW_HOME) platforms asap7]]
set target [file join $root build platform asap7_m7]
if {[llength $argv] > 0} {
    set target [file normalize [lindex $argv 0]]
}

set removed {M8 M9 V7 V8 V9}

# Unchanged files above this size are linked, not copied.
set link_size 1000000

# INPUT HASH

set kit_files [lsort [exec find $kit ( -type f -o -type l ) -printf "%P\n"]]
set listing [exec -ignorestderr sha256sum {*}[lmap name $kit_files {file join $kit $name}]]
set listing [string map [list "$kit/" ""] $listing]
set script_hash [lindex [exec sha256sum [file normalize [info script]]] 0]
set inputs_hash [lindex [exec sha256sum << "$script_hash\n$removed\n$listing"] 0]

set stamp "$target.sha256"
if {[file isdirectory $target] && [file exists $stamp]} {
    set handle [open $stamp]
    set previous [string trim [read $handle]]
    close $handle
    if {$previous eq $inputs_hash} {
        puts "platform: $target is up to date"
        exit 0
    }
}

# HELPERS

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc names_removed {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::removed} {
            return 1
        }
    }
    return 0
}

# TECHNOLOGY LEF
# Layers, vias and via rules are dropped as whole blocks, and every other line is kept verbatim.

proc derive_lef {text} {
    set kept {}
    set block {}
    set block_end ""
    foreach line [split $text "\n"] {
        if {$block_end eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
                set block_end $name
            } elseif {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS|SPACING)\s*$} $line -> kind]} {
                set block_end $kind
            } else {
                lappend kept $line
                continue
            }
            set block_kind $kind
            set block [list $line]
            continue
        }
        lappend block $line
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $block_end} {
            set drop 0
            if {$block_kind eq "LAYER" && $block_end in $::removed} {
                set drop 1
            }
            if {$block_kind in {VIA VIARULE NONDEFAULTRULE}} {
                foreach member $block {
                    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $member -> layer] && $layer in $::removed} {
                        set drop 1
                    }
                }
            }
            if {!$drop} {
                lappend kept {*}$block
            }
            set block_end ""
        }
    }
    if {$block_end ne ""} {
        error "technology LEF: block $block_end has no END"
    }
    return [join $kept "\n"]
}

# LINE TABLES
# A Tcl or make line that names a removed layer is dropped. Continued lines are refused, because dropping
# one of them would break the statement around it.

proc derive_lines {path text} {
    set kept {}
    set continued 0
    foreach line [split $text "\n"] {
        set continues [string match {*\\} $line]
        if {[names_removed $line]} {
            if {$continued || $continues} {
                error "$path: a continued line names a removed layer: $line"
            }
        } else {
            lappend kept $line
        }
        set continued $continues
    }
    return [join $kept "\n"]
}

# KLAYOUT TECHNOLOGY AND LAYER PROPERTIES

proc derive_lyt {text} {
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head entries tail]} {
            set entries [lmap entry [split $entries ";"] {
                if {[regexp {^'([A-Za-z0-9]+)[.:\s]} $entry -> layer] && $layer in $::removed} continue
                set entry
            }]
            lappend kept "$head[join $entries ";"]$tail"
        } elseif {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} {
            continue
        } else {
            lappend kept $line
        }
    }
    return [join $kept "\n"]
}

proc derive_lyp {text} {
    set kept {}
    set block {}
    set inside 0
    foreach line [split $text "\n"] {
        if {!$inside && [regexp {^\s*<properties>\s*$} $line]} {
            set inside 1
            set block [list $line]
            continue
        }
        if {$inside} {
            lappend block $line
            if {[regexp {^\s*</properties>\s*$} $line]} {
                set inside 0
                set name_line [lsearch -inline -regexp $block {<name>}]
                if {![names_removed $name_line]} {
                    lappend kept {*}$block
                }
            }
            continue
        }
        lappend kept $line
    }
    return [join $kept "\n"]
}

# BUILD

set derived {
    lef/asap7_tech_1x_201209.lef derive_lef
    setRC.tcl derive_lines
    fastroute.tcl derive_lines
    config.mk derive_lines
    openRoad/make_tracks.tcl derive_lines
    KLayout/asap7.lyt derive_lyt
    KLayout/asap7.lyp derive_lyp
}
foreach name [glob -directory [file join $kit openRoad pdn] -tails *] {
    lappend derived openRoad/pdn/$name derive_lines
}

set staging "$target.new"
file delete -force $staging
file mkdir $staging

foreach name $kit_files {
    set source [file join $kit $name]
    set destination [file join $staging $name]
    file mkdir [file dirname $destination]
    if {[dict exists $derived $name]} {
        set command [dict get $derived $name]
        if {$command eq "derive_lines"} {
            set text [derive_lines $name [read_text $source]]
        } else {
            set text [$command [read_text $source]]
        }
        write_text $destination $text
        puts "platform: derived $name"
    } elseif {[file type $source] eq "link" || [file size $source] > $link_size} {
        file link -symbolic $destination $source
    } else {
        file copy $source $destination
    }
}

file delete -force $target
file rename $staging $target
write_text $stamp "$inputs_hash\n"
puts "platform: $target written from $kit"
