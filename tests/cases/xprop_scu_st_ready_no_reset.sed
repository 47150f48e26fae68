# expect: FAIL st_ready unknown
# The st_ready port flop loses its reset: its input is its own output, so
# it keeps the unknown value it starts with.
/^ *SDFH[^ ]* \\u_intake\.st_ready_q\$_DFF_P_ /{
  :instance
  /;/!{
    N
    b instance
  }
  s/\(\.QN(\([^)]*\))\)\(.*\)\.D([^)]*)/\1\3.D(\2)/
  s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
