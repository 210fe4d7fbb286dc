#!/bin/bash
set -euo pipefail

table=${1:?usage: tests/cases/power_table_cut.sh TABLE COPY}
copy=${2:?usage: tests/cases/power_table_cut.sh TABLE COPY}

# the last row loses its last two columns, as in a table whose writing was cut off
sed '$ s/\t[^\t]*\t[^\t]*$//' "$table" > "$copy"
echo "cut line $(wc -l < "$copy" | tr -d ' ')"
