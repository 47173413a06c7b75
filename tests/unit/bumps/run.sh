#!/bin/sh
# The bump writer on a small L: pad and one-point feeds equal their expected files, a broken grid fails

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${BUILD_DIR:-$root/build}/unit_bumps
rm -rf "$work"
mkdir -p "$work"
status=0
cases=tests/cases/bumps

python3 $cases/make_case.py --out "$work/good.def" &&
  python3 $cases/make_case.py --out "$work/gap.def" --gap &&
  python3 $cases/make_case.py --out "$work/no_m9.def" --no-m9 || { echo "TEST FAIL: cases not written"; exit 1; }

# Good grid, both feeds
for feed in pads one_point; do
  option=$([ $feed = one_point ] && echo --one-point)
  if ! python3 flow/bumps.py --def "$work/good.def" --out "$work/$feed.toml" $option > "$work/$feed.log" 2>&1; then
    echo "FAIL $feed: the good grid failed (see $work/$feed.log)"
    status=1
  elif ! cmp -s "$work/$feed.toml" $cases/$feed.toml; then
    echo "FAIL $feed: output differs from $cases/$feed.toml"
    status=1
  else
    echo "$feed: $(cat "$work/$feed.log")"
  fi
done

# The two feeds must differ, so that a comparison with the wrong one fails
if cmp -s "$work/pads.toml" $cases/one_point.toml; then
  echo "FAIL: the pad feed equals the one-point file"
  status=1
fi

# Broken grids
for feed in pads one_point; do
  option=$([ $feed = one_point ] && echo --one-point)
  for case in gap:"lies on 1 straps" no_m9:"no M9 straps"; do
    name=${case%%:*}
    message=${case#*:}
    if python3 flow/bumps.py --def "$work/$name.def" --out "$work/${name}_$feed.toml" $option > "$work/${name}_$feed.log" 2>&1; then
      echo "FAIL ${name}_$feed: a broken grid passed"
      status=1
    elif ! grep -qF "$message" "$work/${name}_$feed.log"; then
      echo "FAIL ${name}_$feed: failed without '$message' (see $work/${name}_$feed.log)"
      status=1
    else
      echo "${name}_$feed: fails with: $(grep -F "$message" "$work/${name}_$feed.log" | tail -1)"
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "TEST PASS"
else
  echo "TEST FAIL"
fi
exit $status
