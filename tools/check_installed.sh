#!/usr/bin/env bash
# Check that the team's tools and the open tools are installed
missing=0
for tool in make python3 verilator signoff gatesyn eqcheck poppy openroad /usr/local/bin/laypnr; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ ! -d /opt/orfs/flow/platforms/asap7 ]; then
  echo "missing flow scripts and the ASAP7 platform in /opt/orfs/flow"
  missing=1
fi
exit "$missing"
