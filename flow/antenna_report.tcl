# Mersey-NSD reading of an antenna report (check_antennas -report_file)
#
# antenna_pins REPORT returns a dict from each pin with a violated ratio to its net.
# A violation listed before any pin stops the stage.
proc antenna_pins {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  foreach entry [lrange [split [string map [list "\nNet: " \x01] "\n$text"] \x01] 1 end] {
    set net [lindex [split $entry \n] 0]
    set pin ""
    foreach line [split $entry \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
      if {[string match "*VIOLATED*" $line]} {
        if {$pin eq ""} { error "$report: a violation of net $net before any pin" }
        dict set pins $pin $net
      }
    }
  }
  return $pins
}
