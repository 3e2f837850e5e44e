/^    - clknet_0_/,/;$/ {
  s/NEW Metal3 ( \([0-9]*\)0 /NEW Metal3 ( \15 /
}
