# Reads or rewrites one pin of one instance in a netlist written by the router.
# awk -v instance=NAME -v pin=PIN -f netlist_pin.awk NETLIST         prints the pin's net
# awk -v instance=NAME -v pin=PIN -v net=NET -f netlist_pin.awk NETLIST  prints the netlist with the pin on NET
# NET may be empty, which leaves the pin open. The instance is named without the escape backslash.
BEGIN {
  rewrite = (net != "" || open == 1)
  found = 0
}

# an instance starts with its cell and name, and ends at ");"
/^ [A-Za-z_][A-Za-z0-9_]* [^ ]/ && $1 != "wire" && $1 != "input" && $1 != "output" {
  name = $2
  sub(/^\\/, "", name)
  inside = (name == instance)
  if (inside) found++
}

{
  if (inside) {
    target = "\\." pin "\\([^()]*\\)"
    if (match($0, target)) {
      if (rewrite) {
        $0 = substr($0, 1, RSTART - 1) "." pin "(" net ")" substr($0, RSTART + RLENGTH)
      } else {
        connection = substr($0, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
      }
    }
  }
  if (rewrite) print
  if ($0 ~ /\);[ \t]*$/) inside = 0
}

END {
  if (found != 1) {
    printf "netlist_pin.awk: %d instances named %s\n", found, instance > "/dev/stderr"
    exit 1
  }
  if (!rewrite) print connection
}
