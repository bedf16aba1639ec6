#!/usr/bin/env bash
# Sign-off graph check: runs make -n on an empty build folder and reads the commands that a clean checkout would
# run. It fails when the graph does not resolve, when the top is synthesized or laid out without the routed
# partition's views as prerequisites, when the partition's stand-in reaches the signed-off flow, when the own
# checks can start before the routed layouts, or when the release target does not pass the release bars to
# both levels. Usage: checks/make_graph.sh [make program]
set -uo pipefail
make_program=${1:-make}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
empty=$work/build
mkdir -p "$empty"
status=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; status=1; }

# $(1) name, $(2..) goals; writes $work/NAME.out and fails the item when make does not resolve the graph
dry_run() {
    local name=$1; shift
    if "$make_program" --no-print-directory -n "$@" BUILD="$empty" > "$work/$name.out" 2>&1; then
        pass "resolve $name: make -n $* gives $(wc -l < "$work/$name.out") commands"
        return 0
    fi
    fail "resolve $name: make -n $* stops: $(grep -m1 -E '\*\*\*' "$work/$name.out" || tail -1 "$work/$name.out")"
    return 1
}

# First line of FILE that matches PATTERN (extended), or 0
first_line() { grep -n -m1 -E "$2" "$1" | cut -d: -f1 || true; }

# $(1) item, $(2) file, $(3) earlier pattern, $(4) later pattern: both must be there, in that order
before() {
    local a b
    a=$(first_line "$2" "$3"); b=$(first_line "$2" "$4")
    if [ -z "$a" ]; then fail "$1: no command matches '$3'"; return; fi
    if [ -z "$b" ]; then fail "$1: no command matches '$4'"; return; fi
    if [ "$a" -lt "$b" ]; then pass "$1: line $a before line $b"; else fail "$1: '$4' (line $b) runs before '$3' (line $a)"; fi
}

# $(1) item, $(2) file, $(3) stamp, $(4) view: the stamp's hash command must read the view
stamp_reads() {
    local line
    line=$(grep -m1 -E "> [^ ]*/$3\.new" "$2" || true)
    if [ -z "$line" ]; then fail "$1: no stamp command for $3"; return; fi
    if grep -q -- "$4" <<< "$line"; then pass "$1: $3 hashes $4"; else fail "$1: $3 does not hash $4"; fi
}

slow_view='VIEW_CORNER=slow '
fast_view='VIEW_CORNER=fast '

# WHOLE SIGN-OFF
if dry_run signoff signoff; then
    before "order signoff: slow view before top synthesis" "$work/signoff.out" "$slow_view" 'rob_top/logs/synth\.log'
    before "order signoff: fast view before top clock tree" "$work/signoff.out" "$fast_view" 'rob_top/logs/cts\.log'
    before "order signoff: top final stage before own checks" "$work/signoff.out" 'rob_top/logs/final\.log' '^== check-'
    before "order signoff: top extraction before own checks" "$work/signoff.out" 'rob_top/logs/report\.log' '^== check-'
    stamp_reads "stamp synthesis" "$work/signoff.out" 'rob_top/synth\.hash' 'rob_port/abstract/rob_port_slow\.lib'
    stamp_reads "stamp floorplan" "$work/signoff.out" 'rob_top/floorplan\.hash' 'rob_port/abstract/rob_port\.lef'
    stamp_reads "stamp clock tree" "$work/signoff.out" 'rob_top/cts\.hash' 'rob_port/abstract/rob_port_fast\.lib'
    if grep -q -E 'rob_top(_standin)?/estimate' "$work/signoff.out"; then
        fail "stand-in: the signed-off flow reads the partition stand-in: $(grep -m1 -E 'rob_top(_standin)?/estimate' "$work/signoff.out" | cut -c1-160)"
    else
        pass "stand-in: not in the signed-off flow"
    fi
    for level in rob_port rob_top; do
        if grep -q -E "^signoff run .*signoff/$level\.toml" "$work/signoff.out"; then pass "level $level: signed off"
        else fail "level $level: no sign-off run"; fi
    done
fi

# EACH TOP TARGET ALONE
# Asked for alone, the top's synthesis and floorplan must still make the partition's views first.
if dry_run synth-top synth-top; then
    before "prerequisite synth-top: slow view" "$work/synth-top.out" "$slow_view" 'rob_top/logs/synth\.log'
fi
if dry_run floorplan-top floorplan-top; then
    before "prerequisite floorplan-top: slow view" "$work/floorplan-top.out" "$slow_view" 'rob_top/logs/floorplan\.log'
fi

# RELEASE
if dry_run release release; then
    runs=$(grep -c -E '^signoff run ' "$work/release.out" || true)
    bars=$(grep -c -E '^signoff run .*--release' "$work/release.out" || true)
    if [ "$runs" -ge 2 ] && [ "$runs" -eq "$bars" ]; then pass "release: $bars of $runs level runs apply the release bars"
    else fail "release: $bars of $runs level runs apply the release bars"; fi
fi

if [ $status -eq 0 ]; then echo "MAKE GRAPH PASS"; else echo "MAKE GRAPH FAIL"; fi
exit $status
