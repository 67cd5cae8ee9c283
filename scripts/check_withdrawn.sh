#!/bin/bash
set -u

withdrawn=fakeram7_2048x39

if [ $# -eq 0 ]; then
    echo "usage: $0 NETLIST.v..." >&2
    exit 2
fi

status=0
for netlist in "$@"; do
    if [ ! -f "$netlist" ] || [ ! -r "$netlist" ] || [ ! -s "$netlist" ]; then
        echo "FAIL $netlist: missing, unreadable or empty" >&2
        status=1
        continue
    fi

    # a netlist that is cut short or is no Verilog must not pass as clean
    modules=$(grep -c -E '^[[:space:]]*module[[:space:]]' "$netlist")
    ends=$(grep -c -E '^[[:space:]]*endmodule' "$netlist")
    if [ "$modules" -eq 0 ] || [ "$modules" -ne "$ends" ]; then
        echo "FAIL $netlist: not a whole Verilog netlist ($modules module, $ends endmodule)" >&2
        status=1
        continue
    fi

    instances=$(sed -e 's://.*$::' "$netlist" | grep -c -E "^[[:space:]]*\\\\?$withdrawn([[:space:]]|#|\$)")
    mentions=$(sed -e 's://.*$::' "$netlist" | grep -c -w "$withdrawn")
    if [ "$instances" -ne 0 ] || [ "$mentions" -ne 0 ]; then
        echo "FAIL $netlist: $instances instances of $withdrawn, named on $mentions lines" >&2
        status=1
        continue
    fi
    echo "PASS $netlist: no $withdrawn in $modules modules"
done
exit $status
