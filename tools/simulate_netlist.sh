#!/usr/bin/env bash
set -euo pipefail

# Netlists run at zero delay, with the cell models' specify blocks and timing checks left out.
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" -nospecify "$@"
