# Vt check fault: every LVT logic cell of a DEF becomes its SLVT twin; taps, ties, flops and clock gates stay.
/^COMPONENTS/,/^END COMPONENTS/{
  /^ *- [^ ]* \(TAPCELL\|TIE\|DFF\|SDF\|ICG\|FILLER\|DECAP\)/!s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)L /\1SL /
}
