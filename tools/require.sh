#!/bin/sh
# the installed tools that the build needs; a missing one stops the run
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
