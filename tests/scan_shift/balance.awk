$1 == "chain" {
  length_of[$2] = $3
  total += $3
  count++
}

END {
  if (count == 0) {
    print "no chains traced"
    exit 1
  }
  mean = total / count
  worst = 0
  for (chain in length_of) {
    off = (length_of[chain] - mean) / mean
    if (off < 0) off = -off
    if (off > worst) {
      worst = off
      worst_chain = chain
    }
  }
  printf "%d chains, mean %.1f flops, chain %s the furthest off at %.1f %%\n", count, mean, worst_chain, 100 * worst
  exit worst > 0.05
}
