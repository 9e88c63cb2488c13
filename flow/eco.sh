#!/bin/sh
# Runs the ECO (flow/eco.tcl) one round a session, from round 1, until a round
# writes "done" to its status file. A round that ends without a status, or with
# another word in it, stops the ECO with an error.
# Usage: flow/eco.sh THREADS LOG [FIRST_ROUND], with RESULTS_DIR, REPORTS_DIR,
# SRAM_VIEWS and FLOW_HOME set as flow/eco.tcl reads them. FIRST_ROUND (1 by
# default, as the make target runs it) resumes a run from the database and
# parasitics that its round before wrote, and appends to the log.
set -u
threads=$1
log=$2
round=${3:-1}
if [ "$round" -eq 1 ]; then : > "$log"; fi
while :; do
  status_file="$RESULTS_DIR/7_eco_round_$round.status"
  rm -f "$status_file"
  ECO_ROUND=$round openroad -exit -no_splash -threads "$threads" "$(dirname "$0")/eco.tcl" >> "$log" 2>&1
  code=$?
  status=$(cat "$status_file" 2>/dev/null || echo missing)
  if [ $code -ne 0 ]; then
    echo "eco: round $round exited with status $code" >> "$log"
    exit 1
  fi
  case $status in
    done) exit 0 ;;
    next) round=$((round + 1)) ;;
    *) echo "eco: round $round wrote no status ('$status')" >> "$log"; exit 1 ;;
  esac
done
