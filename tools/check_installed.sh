#!/usr/bin/env bash
# Fails when one of the team's tools that the build names is not installed
set -uo pipefail
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
