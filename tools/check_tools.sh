#!/usr/bin/env bash
# Exits non-zero if one of the team's four tools is not on the PATH.
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
