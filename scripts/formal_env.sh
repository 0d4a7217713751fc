# Environment of the formal proofs, sourced by each proof script after its own fail()

# Stop with the caller's fail() when a tool is missing
require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "no $tool on PATH"
    done
}

# Abc inside Yosys hangs on a long TMPDIR or a dumb terminal.
export TMPDIR=/tmp
case "${TERM:-dumb}" in
    dumb) export TERM=xterm ;;
esac
