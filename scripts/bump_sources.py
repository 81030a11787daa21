import argparse
import collections
import csv

parser = argparse.ArgumentParser()
parser.add_argument("bumps")
args = parser.parse_args()

points = collections.defaultdict(list)
with open(args.bumps) as table:
    for row in csv.DictReader(table):
        points[row["net"]].append(f'["{row["layer"]}", {float(row["x"]):.3f}, {float(row["y"]):.3f}]')

print("# written by scripts/bump_sources.py from the bumps.csv of flow/nhr/pdn.tcl")
for net in sorted(points):
    print(f"sources.{net} = [{', '.join(points[net])}]")
