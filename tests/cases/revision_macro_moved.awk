# Moves one memory of the tile, u_map.u_key_way0.u_macro, up by one row (0.270 um) in a DEF.

$1 == "-" && $2 == "u_map.u_key_way0.u_macro" {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") {
      $(i + 2) = $(i + 2) + 270
      moved = 1
      break
    }
  }
}
{ print }
END { if (!moved) { print "revision_macro_moved.awk: no u_map.u_key_way0.u_macro placement found" > "/dev/stderr"; exit 1 } }
