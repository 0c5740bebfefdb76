#!/usr/bin/env tclsh
# usage: tclsh flow/setup_platform.tcl KIT_PLATFORM_DIR OUT_DIR
#
# Builds a run-time copy of the kit's platform in which the withdrawn register
# file does not exist. Small text files are copied with every line that names
# it dropped, large files are linked, and macros.txt lists the macros that stay.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/setup_platform.tcl KIT_PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out
set withdrawn fakeregfile_128x64
set copy_limit 65536

if {![file isdirectory $kit] || ![file exists [file join $kit config.mk]]} {
    puts stderr "setup_platform: no platform at $kit"
    exit 1
}

proc is_text {path} {
    set channel [open $path rb]
    set head [read $channel 4096]
    close $channel
    expr {[string first "\x00" $head] < 0 && ![string match "\x1f\x8b*" $head]}
}

proc mirror {from to} {
    global withdrawn copy_limit
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        if {[string first $withdrawn $name] >= 0} continue
        set target [file join $to $name]
        if {[file isdirectory $path]} {
            mirror $path $target
        } elseif {[file size $path] <= $copy_limit && [is_text $path]} {
            set channel [open $path r]
            set lines [split [read $channel] "\n"]
            close $channel
            set kept [lsearch -all -inline -not $lines *$withdrawn*]
            set channel [open $target w]
            puts -nonewline $channel [join $kept "\n"]
            close $channel
        } else {
            file link -symbolic $target [file normalize $path]
        }
    }
}

file delete -force $out
mirror $kit $out

# macro list
set rows {}
foreach lef [lsort [glob -directory [file join $out lef] *.lef]] {
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^MACRO\s+(\S+)\s*$} $text -> macro]} continue
    if {![regexp {CLASS\s+BLOCK} $text]} continue
    set lib [file join $out lib NLDM $macro.lib]
    set model ""
    foreach suffix {.sv .v} {
        set candidate [file join $out verilog $macro$suffix]
        if {[file exists $candidate]} { set model $candidate; break }
    }
    if {![file exists $lib]} { set lib "" }
    lappend rows [list $macro $lef $lib $model]
}
set channel [open [file join $out macros.txt] w]
puts $channel "# macro lef liberty model"
foreach row $rows { puts $channel [join [lmap field $row { expr {$field eq "" ? "-" : $field} }] " "] }
close $channel

# nothing of the withdrawn macro may be left
set found [exec find $out -name *$withdrawn*]
if {$found ne ""} {
    puts stderr "setup_platform: $withdrawn still present:\n$found"
    exit 1
}
puts "setup_platform: [llength $rows] macros in [file join $out macros.txt], $withdrawn left out"
