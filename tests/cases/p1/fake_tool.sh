#!/usr/bin/env bash
# Stand-in for the proof's tool

# Stall on every script, or run the tool but leave the proof's log without a verdict
mode=$1
shift
case $mode in
  stall)
    sleep 600
    ;;
  no_verdict)
    log= script=
    while (( $# > 0 )); do
      case $1 in
        -l) log=$2; shift ;;
        -s) script=$2; shift ;;
      esac
      shift
    done
    if [[ $script == */prove.ys ]]; then
      sed -n 's/^log \(p1-section .*\)$/\1/p' "$script" > "$log"
      exit 0
    fi
    exec yosys -q -l "$log" -s "$script"
    ;;
  *)
    echo "fake_tool: unknown mode $mode" >&2
    exit 2
    ;;
esac
