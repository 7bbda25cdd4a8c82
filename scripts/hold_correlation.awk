# Joins two tables of "pair endpoint slack" (ps): the flow's, then sign-off's.
# Prints, for each clock pair, the endpoints in both and the change.
FNR == NR {
  flow[$1 " " $2] = $3
  next
}
!(($1 " " $2) in flow) {
  unmatched++
  next
}
{
  pair = $1
  change = $3 - flow[$1 " " $2]
  count[pair]++
  sum[pair] += change
  if (!(pair in worst) || change < worst[pair])
    worst[pair] = change
  if (!(pair in flow_min) || flow[$1 " " $2] < flow_min[pair])
    flow_min[pair] = flow[$1 " " $2]
  if (!(pair in signoff_min) || $3 < signoff_min[pair])
    signoff_min[pair] = $3
}
END {
  printf "%-18s %9s %12s %15s %15s %15s\n", "clocks", "endpoints", "flow worst", "sign-off worst", "largest loss", "mean change"
  for (pair in count)
    printf "%-18s %9d %9.1f ps %12.1f ps %12.1f ps %12.1f ps\n", pair, count[pair], flow_min[pair],
      signoff_min[pair], worst[pair], sum[pair] / count[pair]
  if (unmatched) {
    printf "FAIL %d endpoints of sign-off's table are missing from the flow's\n", unmatched
    exit 1
  }
  if (length(count) == 0) {
    print "FAIL no endpoint is in both tables"
    exit 1
  }
}
