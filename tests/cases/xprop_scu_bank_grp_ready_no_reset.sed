# expect: FAIL grp_ready unknown
# The grp_ready flop loses its reset: its input is its own output, so it
# keeps the unknown value it starts with.
/^ *SDFH[^ ]* \\grp_ready\$_SDFF_PP0_ /{
  :instance
  /;/!{
    N
    b instance
  }
  s/\(\.QN(\([^)]*\))\)\(.*\)\.D([^)]*)/\1\3.D(\2)/
  s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
