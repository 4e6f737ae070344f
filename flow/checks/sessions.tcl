# Sessions of the flat checks, one for each mode and corner

# Each mode and corner is timed in a fresh session of the same tool, with its own libraries
# and long-life derates, and reports one line starting with "session". A session that
# reports nothing counts as a failure of the check that started it.
proc run_sessions {check script} {
  set results {}
  foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
      set ::env(CHECK_SESSION) "$mode $corner"
      set log $::env(CHECK_OUT)/$check.$mode.$corner.log
      catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit $script >& $log}
      set figures {}
      regexp -line {^session (.*)$} [read [open $log]] -> figures
      lappend results $mode $corner $figures
    }
  }
  unset ::env(CHECK_SESSION)
  return $results
}
