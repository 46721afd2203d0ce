# expect: within 2% of their mean
# input: top
# swaps port 5's scan outputs 0 and 3, which takes port 5's chain 3 off top chain 5 into a loop
# of its own
/ u_port5 (/,/);$/{
  /\.scan_out({/{
    N
    N
    N
    s/\.scan_out({\([^,]*\),\(\n[^,]*,\n[^,]*,\n *\)\([^}]*\)})/.scan_out({\3,\2\1})/
  }
}
