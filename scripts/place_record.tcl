# Placement record: instance counts and the placed timing
# Environment: RECORD_DB (a placed database), RECORD_SUMMARY (the place stage's summary), RECORD_OUT (record file)
read_db $::env(RECORD_DB)
set block [ord::get_db_block]

# Count instances and standard cells (taps included)
set insts [llength [$block getInsts]]
if {$insts == 0} { puts stderr "error: no instances in $::env(RECORD_DB)"; exit 1 }
set std 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr std } }

# Copy the timing lines of the stage's summary; each must be there
set f [open $::env(RECORD_SUMMARY)]
set summary [read $f]
close $f
set out [open $::env(RECORD_OUT) w]
puts $out "instances: $insts"
puts $out "standard cells: $std"
foreach key {cells {setup WNS at SS} {setup TNS at SS}} {
  if {![regexp -line "^$key: (.*)$" $summary -> value]} { puts stderr "error: no '$key' line in $::env(RECORD_SUMMARY)"; exit 1 }
  puts $out "$key: $value"
}
close $out
exit
