# Swaps the SI connections of the first two scan flops of a netlist.
# Run with the netlist given twice: awk -f swap.awk NETLIST NETLIST.

FNR == 1 {
  pass++
  flop = 0
}

/^ *SDF[HL]x[0-9]+_/ {
  flop++
}

pass == 1 && (flop == 1 || flop == 2) && match($0, /\.SI\([^)]*\)/) {
  connection[flop] = substr($0, RSTART, RLENGTH)
}

pass == 2 && (flop == 1 || flop == 2) && match($0, /\.SI\([^)]*\)/) {
  $0 = substr($0, 1, RSTART - 1) connection[3 - flop] substr($0, RSTART + RLENGTH)
}

pass == 2 {
  print
}
