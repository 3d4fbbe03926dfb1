set -euo pipefail

work=$1
shift
mkdir -p "$work"

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$@"

timeout 300 vvp -n "$work/reset_x.vvp" "+seed=${RESET_X_SEED:-1}" | tee "$work/vvp.log"

grep -q "^reset-x PASS" "$work/vvp.log"
