#!/bin/bash
# the team's four tools come with the machine; a missing one stops the checks
missing=""
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" > /dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    exit 1
fi
