# Ties the test enable of every clock gate low, as if scan_mode had not
# reached them. Gated flops then miss shift clocks.

/^ *ICGx[0-9a-zA-Z]+_/ {
  gate = 1
}

gate && match($0, /\.SE\([^)]*\)/) {
  $0 = substr($0, 1, RSTART - 1) ".SE(1'b0)" substr($0, RSTART + RLENGTH)
}

/;/ {
  gate = 0
}

{
  print
}
