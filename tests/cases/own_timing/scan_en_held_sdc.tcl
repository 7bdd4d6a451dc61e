# Copy the shift constraints with scan_en held at 1

set channel [open flow/sdc/tbin_top_shift.sdc]
set text [read $channel]
close $channel

# Hold scan_en as the shift mode once did
# Every scan-enable pin is then a constant, so flat timing must report them untimed.
if {[regexp {set_case_analysis[^\n]*scan_en} $text]} {
  error "scan_en_held_sdc: flow/sdc/tbin_top_shift.sdc already holds scan_en"
}
append text "\nset_case_analysis 1 \[get_ports scan_en\]\n"
set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $text
close $channel
puts "scan_en_held_sdc: wrote $::env(OUTPUT) with scan_en held at 1"
