#!/usr/bin/env bash
# Install the packages that the checks use
set -eu

# Check the installed tools first, so that a machine without them fails here
missing=0
for tool in verilator yosys openroad klayout signoff; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done

# Add Debian packages that the scripts need
packages="tcllib"
need=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        need="$need $package"
    fi
done
if [ -n "$need" ]; then
    echo "installing:$need"
    apt-get update -q
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q $need
fi

[ "$missing" -eq 0 ]
echo "install: tools present"
