#!/usr/bin/env bash
# Tool check

# Report each tool that the make targets call and that is not on PATH
missing=0
for tool in signoff gatesyn eqcheck laypnr poppy verilator openroad klayout; do
  if command -v "$tool" > /dev/null; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is not on PATH"
    missing=$((missing + 1))
  fi
done
test "$missing" -eq 0
