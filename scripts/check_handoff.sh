#!/bin/bash
# usage: scripts/check_handoff.sh HANDOFF_DIR LEVEL...
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/check_handoff.sh HANDOFF_DIR LEVEL..." >&2
  exit 1
fi
dir=$1
shift
failures=0
views=0

fail() {
  echo "check_handoff: FAIL $1: $2"
  failures=$((failures + 1))
}

# Whether FILE holds a line matching the extended expression.
has() {
  grep -Eq -- "$2" "$1"
}

# EXPECTED VIEWS
# The list is kept here and not taken from the folder, so a view that the
# Makefile stops writing fails too.
for level in "$@"; do
  names=("$level.gds" "$level.lef" "$level.v" "$level.spef"
    "${level}_slow.lib" "${level}_typical.lib" "${level}_fast.lib"
    "${level}_func.sdc" "${level}_shift.sdc" "${level}_scan.stil" "${level}_scan_chains.txt")
  for name in "${names[@]}"; do
    file=$dir/$level/$name
    label=$level/$name
    views=$((views + 1))
    if [ ! -e "$file" ]; then
      fail "$label" missing
      continue
    fi
    if [ ! -s "$file" ]; then
      fail "$label" empty
      continue
    fi

    # KIND OF VIEW
    case $name in
      *.gds)
        # A GDSII stream opens with its HEADER record.
        [ "$(od -An -tx1 -N4 "$file" | tr -d ' ')" = "00060002" ] || fail "$label" "no GDSII header"
        ;;
      *.lef)
        has "$file" "^MACRO $level\$" && has "$file" "^END $level\$" || fail "$label" "no MACRO $level"
        has "$file" "^ *PIN VDD\$" && has "$file" "^ *PIN VSS\$" || fail "$label" "no supply pins"
        ;;
      *.v)
        has "$file" "^module $level" && has "$file" "^endmodule" || fail "$label" "no module $level"
        ;;
      *.spef)
        head -1 "$file" | grep -q '^\*SPEF' && has "$file" "^\*DESIGN \"$level\"" && has "$file" '^\*D_NET ' \
          || fail "$label" "no SPEF of $level"
        ;;
      *.lib)
        corner=${name#"${level}_"}
        corner=${corner%.lib}
        has "$file" "^library \(\"?${level}_$corner\"?\)" && has "$file" "^ *cell \(\"?$level\"?\)" \
          || fail "$label" "no library ${level}_$corner with cell $level"
        ;;
      *_func.sdc)
        has "$file" '^create_clock -name clk -period 1111\.0000 ' || fail "$label" "no 1111 ps clk"
        has "$file" '^set_case_analysis 0 \[get_ports \{scan_enable\}\]' || fail "$label" "scan_enable not held at 0"
        ;;
      *_shift.sdc)
        has "$file" '^create_clock -name clk -period 10000\.0000 ' || fail "$label" "no 10000 ps clk"
        has "$file" '^set_case_analysis 1 \[get_ports \{scan_enable\}\]' || fail "$label" "scan_enable not held at 1"
        ;;
      *.stil)
        # Every chain's length must equal its listed cells, and there must be
        # one chain for each scan_in pin of the level's LEF.
        counts=$(awk '
          /^ *ScanChain "/ { chains++; if (open) bad++; open = 1; cells = 0 }
          /^ *ScanLength / { gsub(/[^0-9]/, "", $2); length_value = $2 }
          /^ *!? *"[^"]+"$/ && open { cells++ }
          /^ *! ;$/ { if (cells != length_value || cells == 0) bad++; open = 0 }
          END { print chains + 0, bad + 0, open + 0 }' "$file")
        read -r chains bad unclosed <<< "$counts"
        pins=$(grep -Ec '^ *PIN scan_in\[[0-9]+\]$' "$dir/$level/$level.lef" 2>/dev/null)
        if [ "$bad" -ne 0 ] || [ "$unclosed" -ne 0 ]; then
          fail "$label" "$bad chains whose length differs from their cells"
        fi
        if [ "$chains" -eq 0 ] || [ "$chains" -ne "${pins:-0}" ]; then
          fail "$label" "$chains chains against ${pins:-no} scan_in pins in $level.lef"
        fi
        ;;
      *_scan_chains.txt)
        rows=$(grep -Ec '^[0-9]+ +scan_in\[' "$file")
        [ "$rows" -gt 0 ] || fail "$label" "no chain rows"
        ;;
      *)
        fail "$label" "no check for this kind of view"
        ;;
    esac
  done
done

if [ $failures -ne 0 ]; then
  echo "check_handoff: $failures of $views views fail in $dir"
  exit 1
fi
echo "check_handoff: $views views of $* pass in $dir"
