#!/bin/sh
# layout.sh SCRIPT, called from the project's root; exit status of the layout tool
command -v laypnr > /dev/null || { echo "layout.sh: laypnr not found" >&2; exit 2; }
exec laypnr -exit "$1"
