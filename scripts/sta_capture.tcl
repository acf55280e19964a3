# Output of an OpenSTA command, with its error, for the hand-off checks
#
# with_output_to_variable swallows any error of its body, which would let a file that
# was never read pass. The report is caught here by hand, and an error is kept with it.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set output [sta::redirect_string_end]
  if {$failed} { append output "\nError: $error" }
  return $output
}
