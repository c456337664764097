#!/usr/bin/env bash
set -euo pipefail

file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" "$@"
