#!/bin/bash
set -u

status=0
for command in "gatesyn --version" "laypnr -version" "poppy --version" "eqcheck --version"; do
  tool=${command%% *}
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
    continue
  fi
  version=$($command 2>&1 | head -n 1)
  if [ -z "$version" ]; then
    echo "no version from $tool"
    status=1
  else
    echo "$tool: $version"
  fi
done
exit $status
