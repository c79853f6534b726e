# Moves the first horizontal M2 segment of a signal net's route in a routed DEF to the middle of the
# monitor keep-out, so that a wire lies inside it. Give the keep-out's middle in database units as
# X and Y. (A patch rectangle would not do: the check reads a net's wire paths, which leave patches
# out; the README lists that.)

/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !done && $1 == "+" && $2 == "ROUTED" && $3 == "M2" && $4 == "(" && $7 == ")" && $8 == "(" && $10 == "*" && NF == 11 {
  length_dbu = $9 - $5
  sub(/\( [0-9-]+ [0-9-]+ \) \( [0-9-]+ \* \)/, "( " X " " Y " ) ( " (X + length_dbu) " * )")
  done = 1
}
{ print }
END { if (!done) exit 1 }
