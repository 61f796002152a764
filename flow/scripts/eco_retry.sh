#!/bin/sh
# Runs a repair stage of the routed jialing_hoc again from its input while it exits with status 75,
# which it does when the router stops with DRT-1231 (flow/scripts/eco_route.tcl). Each run adds the
# nets that the router named to the list LIST, which the next run routes again with its own; at most
# four runs. Usage: eco_retry.sh LIST command...
list=$1
shift
rm -f "$list"
attempt=1
while :; do
  HOC_REROUTE=$list "$@"
  status=$?
  if [ $status -ne 75 ]; then
    exit $status
  fi
  if [ $attempt -ge 4 ]; then
    echo "eco_retry: the router stopped with DRT-1231 in $attempt runs"
    exit 1
  fi
  attempt=$((attempt + 1))
  echo "eco_retry: run $attempt, with the nets of $list routed again"
done
