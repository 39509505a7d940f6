#!/usr/bin/env bash
# Planted cases of the netlist checks
set -u
out=${OUT_DIR:?}
mkdir -p "$out"

passed=0
failed=0
for file in tests/cases/read_levels/*.v tests/cases/slvt_share/*.v; do
    check=$(basename "$(dirname "$file")")
    name=$(basename "$file" .v)
    log=$out/${check}_$name.log

    # run the check on the case
    if [ "$check" = read_levels ]; then
        python3 scripts/read_levels.py --libs "${LIBS:?}" --macros "${MACROS:?}" "$file" > "$log" 2>&1
    else
        python3 scripts/slvt_share.py --level planted --lefs "${LEFS:?}" "$file" > "$log" 2>&1
    fi
    code=$?

    # compare the exit code and the expected line
    expect=$(sed -n '1s|^// expect: ||p' "$file" 2>/dev/null)
    case $name in
        pass_*) want=0 ;;
        *) want=1 ;;
    esac
    if [ -z "$expect" ]; then
        result="no expect line"
    elif [ "$code" != "$want" ]; then
        result="exit $code, expected $want"
    elif ! grep -qF -- "$expect" "$log"; then
        result="no line '$expect'"
    else
        result=ok
    fi
    echo "case $check/$name: $result"
    if [ "$result" = ok ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -3 "$log"
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" != 0 ] || [ "$passed" = 0 ]; then
    echo "check cases: FAIL"
    exit 1
fi
echo "check cases: PASS"
