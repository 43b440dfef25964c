#!/usr/bin/env bash
# the machine's own tools; a missing one fails the run
set -u
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad sta verilator yosys klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
[ "$missing" -eq 0 ] && echo "tools: all present"
exit "$missing"
