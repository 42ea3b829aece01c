#!/bin/sh
# Release 1.4 RTL with its CLIP change for the lockstep simulation

# Take the release's commit, the output folder and the repairs to apply
commit=$1
folder=$2
shift 2

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

test -n "$commit" || fail "no release 1.4 commit given"
test -n "$folder" || fail "no output folder given"

# Read the release's RTL and its CLIP patch from history, which a shallow
# clone or a copy without .git lacks
git cat-file -e "$commit^{commit}" 2>/dev/null ||
  fail "release 1.4 commit $commit can't be read from this checkout's history (a shallow clone or a copy without .git?)"
rm -rf "$folder"
mkdir -p "$folder/tree" || fail "can't make $folder"
git archive -o "$folder/release.tar" "$commit" rtl eco/clip/rtl.patch 2>"$folder/archive.log" ||
  fail "rtl/ and eco/clip/rtl.patch can't be read at commit $commit: $(head -1 "$folder/archive.log")"
tar -x -f "$folder/release.tar" -C "$folder/tree" || fail "can't unpack the release 1.4 RTL"

# Apply the CLIP change without fuzz
patch -d "$folder/tree" -p1 --forward --fuzz=0 --no-backup-if-mismatch <"$folder/tree/eco/clip/rtl.patch" \
  >"$folder/patch.log" 2>&1 || fail "the CLIP patch of $commit does not apply to its RTL: $(tail -1 "$folder/patch.log")"
grep -q status_clip "$folder/tree/rtl/gpe_core_bridge.sv" || fail "no CLIP bits in the patched release 1.4 RTL"

# Apply the later releases' repairs without fuzz
repairs=""
for repair in "$@"; do
  patch -d "$folder/tree" -p1 --forward --fuzz=0 --no-backup-if-mismatch <"$repair" >>"$folder/patch.log" 2>&1 ||
    fail "the repair $repair does not apply to the release 1.4 RTL: $(tail -1 "$folder/patch.log")"
  repairs="$repairs $(basename "$repair" .patch)"
done

# Prefix every module name, where it is declared and where it is instantiated,
# and list the renamed files in files.txt
modules=$(sed -n 's/^module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$folder"/tree/rtl/*.sv)
echo "$modules" | grep -qx maitland_gpe || fail "no module maitland_gpe in the release 1.4 RTL at $commit"
rename=""
for module in $modules; do
  rename="$rename -e s/\\<$module\\>/ref_$module/g"
done
: >"$folder/files.txt"
for source in "$folder"/tree/rtl/*.sv; do
  target="$folder/ref_$(basename "$source")"
  sed $rename "$source" >"$target" || fail "can't rename the modules of $source"
  echo "$target" >>"$folder/files.txt"
done
echo "Release 1.4 RTL from $commit with the CLIP change and the repairs${repairs:- (none)}: $(echo $modules | wc -w) modules renamed ref_ in $folder"
