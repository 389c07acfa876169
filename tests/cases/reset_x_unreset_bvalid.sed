# Takes the reset off the csr_bvalid flop of a final netlist: its D pin is tied to its own QN, so
# the flop keeps the unknown value it starts with.
/\\u_csr\.bvalid\$_DFFE_PP_ /,/;/ {
  /\.QN(/ h
  /\.D(/ {
    G
    s/\.D([^)]*)\(.*\)\n.*\.QN(\([^)]*\)).*/.D(\2)\1/
  }
}
