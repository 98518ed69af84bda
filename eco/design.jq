def moved: if startswith("rtl/") or startswith("tb/") or startswith("tests/") then "\($src)/" + . else . end;

# The bench keeps to twelve runs, so each new test follows an existing one
# in the same run.
def followed: ($then | split(" ") | map(split(":")) | map({(.[0]): .[1]}) | add) as $pairs
  | if $pairs[.] then . + " +then=" + $pairs[.] else . end;

.files |= map(moved)
| .bench.files |= map(moved)
| .bench.data |= map(moved)
| .model |= moved
| .bench.plusargs |= map(followed)
