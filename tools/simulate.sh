#!/usr/bin/env bash
# Simulator wrapper: FILE_LIST TOP [PLUSARG...]
set -euo pipefail
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" "$@"
