#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(FLOW_HOME) platforms asap7]
set derived [file join $root build platform asap7_m7]
if {[llength $argv] > 0} {
    set derived [file normalize [lindex $argv 0]]
}

set removed {M8 M9 V7 V8 V9}
set tech_lef lef/asap7_tech_1x_201209.lef
set tables {
    setRC.tcl fastroute.tcl config.mk openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp
    openRoad/pdn/BLOCKS_grid_strategy.tcl openRoad/pdn/BLOCK_grid_strategy.tcl
    openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl openRoad/pdn/pdn.cfg
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc lines_of {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text "\n"]
}

proc removed_words {line} {
    lmap word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word ni $::removed} continue
        set word
    }
}

# TECHNOLOGY LEF
# The derived file must be the kit's with exactly the blocks that name a removed layer taken out.

set expected {}
set skipping ""
foreach line [lines_of [file join $kit $tech_lef]] {
    if {$skipping eq "" && [regexp {^(LAYER|VIA|VIARULE) (\S+)[^;]*$} $line -> kind name]} {
        set block [list $line]
        set skipping $name
        continue
    }
    if {$skipping ne ""} {
        lappend block $line
        if {[regexp {^END (\S+)\s*$} $line -> name] && $name eq $skipping} {
            if {![llength [removed_words [join $block \n]]]} {
                lappend expected {*}$block
            }
            set skipping ""
        }
        continue
    }
    lappend expected $line
}

set actual [lines_of [file join $derived $tech_lef]]
set number 0
foreach line $actual {
    incr number
    if {[llength [removed_words $line]]} {
        fail "$tech_lef:$number names [removed_words $line]: $line"
    }
}
if {$actual ne $expected} {
    fail "$tech_lef differs from the kit's by more than the removed blocks"
    catch {exec diff - [file join $derived $tech_lef] << [join $expected "\n"]} listing
    regsub {\nchild process exited abnormally$} $listing "" listing
    puts [join [lrange [split $listing "\n"] 0 40] "\n"]
}

# LAYER TABLES
# Every line that changed must have named a removed layer, and none may name one now.

foreach name $tables {
    set number 0
    foreach line [lines_of [file join $derived $name]] {
        incr number
        if {[llength [removed_words $line]]} {
            fail "$name:$number names [removed_words $line]"
        }
    }
    if {$name eq "KLayout/asap7.lyp"} continue
    catch {exec diff [file join $kit $name] [file join $derived $name]} listing
    foreach line [split $listing "\n"] {
        if {[string match "< *" $line] && ![llength [removed_words $line]]} {
            fail "$name: a line that names no removed layer changed: [string range $line 2 end]"
        }
    }
}

foreach line [lines_of [file join $derived config.mk]] {
    if {[regexp {^export MAX_ROUTING_LAYER\s+\??=\s*(\S+)} $line -> layer] && $layer ne "M7"} {
        fail "config.mk: MAX_ROUTING_LAYER is $layer"
    }
}

# OTHER FILES

foreach name [lsort [exec find $kit ( -type f -o -type l ) -printf "%P\n"]] {
    if {$name eq $tech_lef || $name in $tables} continue
    set copy [file join $derived $name]
    if {![file exists $copy]} {
        fail "$name is missing"
    } elseif {[catch {exec cmp -s [file join $kit $name] $copy}]} {
        fail "$name differs from the kit's"
    }
}

if {$failures} {
    puts "platform check: $failures failures in $derived"
    exit 1
}
puts "platform check: $derived is the kit without [join $removed {, }]"
