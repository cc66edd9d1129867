# RTL under test and the tests' build folder, sourced by the test scripts
# after they set root. RTL_DIR names the RTL folder (rtl unless given),
# relative to the repository or absolute,
# and TEST_BUILD the folder of builds and logs (build unless given).
rtl_dir=$(cd "$root" && cd "${RTL_DIR:-rtl}" 2>/dev/null && pwd) || {
  echo "RTL_DIR ${RTL_DIR:-rtl}: no such folder" >&2
  exit 1
}
build_dir=$(mkdir -p "${TEST_BUILD:-$root/build}" && cd "${TEST_BUILD:-$root/build}" && pwd)

# The design file's RTL, taken from rtl_dir
rtl_files=$(python3 -c 'import json, sys
files = json.load(open(sys.argv[1]))["files"]
outside = [f for f in files if not f.startswith("rtl/")]
if outside:
    sys.exit(f"design.json names files outside rtl/: {outside}")
print(" ".join(sys.argv[2] + f[3:] for f in files))' "$root/design.json" "$rtl_dir") || exit 1
macro_files="$rtl_dir/mem/fakeram_256x64.sv $rtl_dir/mem/fakeram7_256x32.sv $rtl_dir/mem/fakeregfile_128x64.sv"
