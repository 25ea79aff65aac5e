# Chain list with chain 3 one flop longer than stitched
/^chain 3: [0-9]+ flops/ {
  sub(/^chain 3: [0-9]+ flops/, "chain 3: " ($3 + 1) " flops")
}
{ print }
