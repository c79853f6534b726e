# Widens the top's die by one placement site (0.054 um) in a DEF.

$1 == "DIEAREA" {
  $7 = $7 + 54
  changed = 1
}
{ print }
END { if (!changed) { print "revision_outline_changed.awk: no DIEAREA found" > "/dev/stderr"; exit 1 } }
