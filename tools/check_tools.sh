#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tools.sh  Installed tools that the flow and the checks call
# ----------------------------------------------------------------------------

set -euo pipefail

# These come with the machine's image, not from a package, so a missing one
# stops CI before its first stage rather than in the middle of a level
status=0
for tool in gatesyn /usr/local/bin/laypnr eqcheck poppy signoff klayout yosys-abc; do
  if command -v "$tool" > /dev/null; then
    echo "Tool $tool: $(command -v "$tool")"
  else
    echo "Missing tool $tool"
    status=1
  fi
done
exit $status
