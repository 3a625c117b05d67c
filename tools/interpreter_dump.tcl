# Commands, procedure bodies and known message modules of the interpreter that runs this script

proc dump_namespace {namespace bodies} {
    foreach command [info commands ${namespace}::*] {
        puts "command [string trimleft $command :]"
    }
    foreach procedure [info procs ${namespace}::*] {
        puts $bodies "proc $procedure {[info body $procedure]}"
    }
    foreach child [namespace children $namespace] {
        dump_namespace $child $bodies
    }
}

puts "executable [info nameofexecutable]"
if {[info exists ::auto_index]} {
    foreach name [array names ::auto_index] {
        puts "command [string trimleft $name :]"
    }
}
set bodies [open $::env(DUMP_BODIES) w]
dump_namespace "" $bodies
close $bodies

# A module that the logger does not know prints as UKN.
if {[llength [info commands utl::info]]} {
    foreach module $::env(DUMP_MODULES) {
        utl::info $module 9999 "module $module"
    }
}
puts "dump end"
