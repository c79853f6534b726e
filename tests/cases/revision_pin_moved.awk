# Moves the top's desc_valid pin up by one track (0.048 um) in a DEF.

$1 == "-" && $2 == "desc_valid" && $3 == "+" && $4 == "NET" { in_pin = 1 }
in_pin && $1 == "+" && $2 == "PLACED" {
  $5 = $5 + 48
  moved = 1
  in_pin = 0
}
{ print }
END { if (!moved) { print "revision_pin_moved.awk: no desc_valid pin found" > "/dev/stderr"; exit 1 } }
