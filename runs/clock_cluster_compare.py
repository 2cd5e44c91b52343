# ------------------------------------------------------------------------------
# clock_cluster_compare.py
# Tree-stage estimate against routed arrival, by cluster
# ------------------------------------------------------------------------------

"""Usage: python3 runs/clock_cluster_compare.py TREE.tsv ROUTED.tsv [CLOCK]

Both files come from clock_cluster_arrivals.tcl. Macro clock pins are left
out, since their feeds differ between runs.
"""

import statistics
import sys


def load(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"{path}: unparsed line: {line!r}")
            rows[fields[0]] = {
                "clock": fields[1], "sinks": int(fields[3]), "latest": float(fields[4]),
                "earliest": float(fields[5]), "mean": float(fields[6]),
                "span": float(fields[7]), "depth": int(fields[8]),
            }
    if not rows:
        sys.exit(f"{path}: no clusters")
    return rows


def summary(label, values):
    print(f"{label:<28} {len(values):6d}  mean {statistics.mean(values):7.1f}  "
          f"sd {statistics.pstdev(values):5.1f}  min {min(values):7.1f}  max {max(values):7.1f}")


tree = load(sys.argv[1])
routed = load(sys.argv[2])
clock = sys.argv[3] if len(sys.argv) > 3 else "clk_core"
common = [name for name in tree
          if name in routed and tree[name]["clock"] == clock and "macro" not in name]
if not common:
    sys.exit("no cluster in common")
print(f"{clock}: {len(common)} clusters in common, {len(tree) - len(common)} tree-stage "
      f"and {len(routed) - len(common)} routed rows not compared")

shift = [routed[name]["latest"] - tree[name]["latest"] for name in common]
summary("routed less tree, latest", shift)
for depth in sorted({tree[name]["depth"] for name in common}):
    summary(f"  behind {depth} gate(s)",
            [routed[name]["latest"] - tree[name]["latest"] for name in common if tree[name]["depth"] == depth])

x = [tree[name]["latest"] for name in common]
y = [routed[name]["latest"] for name in common]
mean_x, mean_y = statistics.mean(x), statistics.mean(y)
covariance = sum((a - mean_x) * (b - mean_y) for a, b in zip(x, y)) / len(x)
print(f"correlation {covariance / (statistics.pstdev(x) * statistics.pstdev(y)):.3f}, "
      f"slope {covariance / statistics.pvariance(x):.3f}")
