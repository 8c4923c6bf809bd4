#!/usr/bin/env tclsh

set script_dir [file dirname [file normalize [info script]]]
set repo_root [file dirname $script_dir]
source [file join $script_dir gen_tables.tcl]

set package_path [file join $repo_root model mipgen_model_pkg.sv]
set rtl_dir [file join $repo_root rtl]
foreach {option value} $argv {
    switch -- $option {
        -package {set package_path $value}
        -rtl {set rtl_dir $value}
        default {
            puts stderr "unknown option $option"
            exit 2
        }
    }
}

set failures 0

if {[catch {read_decode_table $package_path} decode]} {
    puts "FAIL: $decode"
    exit 1
}

# decode table against the sRGB transfer function
for {set code 0} {$code < 256} {incr code} {
    set encoded [expr {$code / 255.0}]
    if {$encoded <= 0.04045} {
        set linear [expr {$encoded / 12.92}]
    } else {
        set linear [expr {pow(($encoded + 0.055) / 1.055, 2.4)}]
    }
    set expected [expr {int(floor(65535.0 * $linear + 0.5))}]
    set actual [lindex $decode $code]
    if {$actual != $expected} {
        puts "FAIL: SRGB_DECODE\[$code\] is $actual, the transfer function gives $expected"
        incr failures
    }
}

# the table must rise, or the threshold search breaks
for {set code 1} {$code < 256} {incr code} {
    if {[lindex $decode $code] <= [lindex $decode [expr {$code - 1}]]} {
        puts "FAIL: SRGB_DECODE is not strictly rising at $code"
        incr failures
    }
}

# generated rom files are current
foreach {name text} [list \
        mipgen_srgb_decode.v [decode_module_text $decode] \
        mipgen_srgb_threshold.v [threshold_module_text $decode]] {
    set path [file join $rtl_dir $name]
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
        incr failures
        continue
    }
    set handle [open $path r]
    fconfigure $handle -translation lf
    set current [read $handle]
    close $handle
    if {$current ne $text} {
        puts "FAIL: $path differs from the output of scripts/gen_tables.tcl"
        incr failures
    }
}

if {$failures > 0} {
    puts "check_tables: $failures difference(s)"
    exit 1
}
puts "check_tables: 256 decode entries match the transfer function, 2 generated files current"
