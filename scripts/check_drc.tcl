# ----------------------------------------------------------------------------
# check_drc.tcl   Router's rule check of a routed DEF
# ----------------------------------------------------------------------------
# Reads LAYOUT_DEF and writes the violations to DRC_REPORT. Fails when there
# is any.
source scripts/views.tcl
read_kit_lefs $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_def $::env(LAYOUT_DEF)

drt::check_drc -output_file $::env(DRC_REPORT)

set file [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
    puts "check_drc: FAIL  $violations violations in $::env(LAYOUT_DEF), see $::env(DRC_REPORT)"
    exit 1
}
puts "check_drc: PASS  no violation in $::env(LAYOUT_DEF)"
