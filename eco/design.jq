def moved: if startswith("rtl/") or startswith("tb/") or startswith("tests/") then "\($src)/" + . else . end;

.files |= map(moved)
| .bench.files |= map(moved)
| .bench.data |= map(moved)
| .model |= moved
| .bench.plusargs += ($plus | split(" "))
