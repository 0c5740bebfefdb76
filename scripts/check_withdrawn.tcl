#!/usr/bin/env tclsh
# usage: tclsh scripts/check_withdrawn.tcl FILE...
#
# Fails when the withdrawn register file is named in any netlist, DEF or GDS
# given, and also when a file is missing, empty or cannot be read.

set withdrawn fakeregfile_128x64

if {![llength $argv]} {
    puts stderr "check_withdrawn: no files given"
    exit 1
}

set failed 0
foreach path $argv {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        puts "FAIL $path: missing, empty or unreadable"
        set failed 1
        continue
    }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match "\x1f\x8b*" $data]} {
        if {[catch {zlib gunzip $data} data]} {
            puts "FAIL $path: cannot be unpacked"
            set failed 1
            continue
        }
    }
    set count 0
    set at 0
    while {[set at [string first $withdrawn $data $at]] >= 0} {
        incr count
        incr at
    }
    if {$count} {
        puts "FAIL $path: $withdrawn named $count times"
        set failed 1
    } else {
        puts "ok   $path"
    }
}
exit $failed
