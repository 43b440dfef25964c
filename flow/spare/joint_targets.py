"""Targets of spare clusters chosen together, for the layout scripts.

The spare check counts, for every served register, the nearest spare of each
kind in any cluster of its level, and the nearest spare flop on the
register's own clock. A cluster put at the median (or minimax point) of its
own registers ignores the clusters around it, so a corner that lies between
clusters can stay far from all of them. This script moves the free clusters
one at a time, on a grid, to where the farthest served register is nearest
to a spare of every kind and to a flop on its clock, and repeats until no move
helps. Fixed clusters (pin channels, the recombiner's) stay where they are.

With a goal (a distance under the bound), a cluster moves only while the
farthest register lies beyond the goal, and then no farther from its own point
than it must: each move is judged first by how far the farthest register
lies beyond the goal, then by the cluster's distance from its own point. A
moved cluster lengthens its spare flops' clock wires, which the partition's
power goal feels.

usage: joint_targets.py INPUT
INPUT lines:
  limit UM
  goal UM                                  (optional)
  cluster NAME free|fixed X Y SOURCE...   (SOURCE: clocks of its spare flops)
  register X Y SOURCE                     (served registers only)
prints 'NAME X Y' for each free cluster, then a line 'joint: ...' with the
estimated worst distance before and after.
"""
import sys

import numpy as np


def read(path):
    limit = None
    goal = None
    clusters = []
    registers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "limit" and len(words) == 2:
                limit = float(words[1])
            elif words[0] == "goal" and len(words) == 2:
                goal = float(words[1])
            elif words[0] == "cluster" and len(words) >= 5 and words[2] in ("free", "fixed"):
                clusters.append({"name": words[1], "free": words[2] == "free",
                                 "at": (float(words[3]), float(words[4])), "sources": set(words[5:])})
            elif words[0] == "register" and len(words) == 4:
                registers.append((float(words[1]), float(words[2]), words[3]))
            else:
                raise SystemExit(f"joint_targets: {path}:{number}: cannot read '{line.strip()}'")
    if limit is None or not clusters or not registers:
        raise SystemExit(f"joint_targets: {path} lacks the limit, clusters or registers")
    return limit, goal, clusters, registers


class Field:
    def __init__(self, limit, goal, clusters, registers):
        self.limit = limit
        self.goal = goal
        self.clusters = clusters
        self.x = np.array([r[0] for r in registers])
        self.y = np.array([r[1] for r in registers])
        sources = sorted({r[2] for r in registers})
        index = {name: i for i, name in enumerate(sources)}
        self.source = np.array([index[r[2]] for r in registers])
        # serves[c][r]: cluster c has a flop on register r's clock
        self.serves = [np.array([r[2] in c["sources"] for r in registers]) for c in clusters]
        self.flop_covered = np.any(np.array(self.serves), axis=0)

    def distances(self, point):
        return np.abs(self.x - point[0]) + np.abs(self.y - point[1])

    def worst(self, targets, skip=None):
        """nearest cluster and nearest flop cluster for each register, leaving out cluster skip"""
        any_kind = np.full(self.x.shape, np.inf)
        flop = np.full(self.x.shape, np.inf)
        for i, point in enumerate(targets):
            if i == skip:
                continue
            d = self.distances(point)
            any_kind = np.minimum(any_kind, d)
            flop = np.minimum(flop, np.where(self.serves[i], d, np.inf))
        return any_kind, flop

    def score(self, any_kind, flop):
        # registers that no cluster serves with a flop on their clock count
        # only their other kinds here; the check reports them on its own
        need = np.maximum(any_kind, np.where(self.flop_covered, flop, 0.0))
        excess = np.maximum(need - 0.75 * self.limit, 0.0)
        return float(np.max(need)), float(np.sum(excess * excess))

    def key(self, peak, spread, moved):
        """order of candidate points: without a goal the farthest register
        first, then the spread beyond three quarters of the bound; with a
        goal the excess over the goal first, then the distance moved"""
        if self.goal is None:
            return (peak, spread)
        return (max(peak - self.goal, 0.0), moved)

    def best_move(self, targets, i, points, home):
        any_rest, flop_rest = self.worst(targets, skip=i)
        best = None
        for start in range(0, len(points), 512):
            chunk = points[start:start + 512]
            d = np.abs(self.x[None, :] - chunk[:, 0:1]) + np.abs(self.y[None, :] - chunk[:, 1:2])
            any_kind = np.minimum(any_rest[None, :], d)
            flop = np.minimum(flop_rest[None, :], np.where(self.serves[i][None, :], d, np.inf))
            need = np.maximum(any_kind, np.where(self.flop_covered[None, :], flop, 0.0))
            peak = np.max(need, axis=1)
            excess = np.maximum(need - 0.75 * self.limit, 0.0)
            spread = np.sum(excess * excess, axis=1)
            moved = np.abs(chunk[:, 0] - home[0]) + np.abs(chunk[:, 1] - home[1])
            for k in range(len(chunk)):
                candidate = (self.key(float(peak[k]), float(spread[k]), float(moved[k])), float(peak[k]),
                             tuple(chunk[k]))
                if best is None or candidate[0] < best[0]:
                    best = candidate
        return best


def grid(x0, y0, x1, y1, step):
    xs = np.arange(x0, x1 + step / 2, step)
    ys = np.arange(y0, y1 + step / 2, step)
    return np.array([(x, y) for x in xs for y in ys])


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    limit, goal, clusters, registers = read(sys.argv[1])
    field = Field(limit, goal, clusters, registers)
    homes = [c["at"] for c in clusters]
    targets = list(homes)
    before = field.score(*field.worst(targets))
    x0, x1 = float(field.x.min()), float(field.x.max())
    y0, y1 = float(field.y.min()), float(field.y.max())
    step = max(x1 - x0, y1 - y0) / 80.0
    coarse = grid(x0, y0, x1, y1, step)

    def current_key(i):
        peak, spread = field.score(*field.worst(targets))
        moved = abs(targets[i][0] - homes[i][0]) + abs(targets[i][1] - homes[i][1])
        return field.key(peak, spread, moved)

    for _ in range(12):
        moved = False
        for i, cluster in enumerate(clusters):
            if not cluster["free"]:
                continue
            best = field.best_move(targets, i, coarse, homes[i])
            # a finer grid around the best coarse point
            fine = grid(best[2][0] - step, best[2][1] - step, best[2][0] + step, best[2][1] + step, step / 8.0)
            finer = field.best_move(targets, i, fine, homes[i])
            if finer[0] < best[0]:
                best = finer
            if best[0] < current_key(i):
                targets[i] = best[2]
                moved = True
        if not moved:
            break
    after = field.score(*field.worst(targets))
    for cluster, point in zip(clusters, targets):
        if cluster["free"]:
            print(f"{cluster['name']} {point[0]:.2f} {point[1]:.2f}")
    aim = "" if goal is None else f" (goal {goal:.0f} um)"
    print(f"joint: {len(registers)} served registers, estimated worst distance "
          f"{before[0]:.1f} um at the clusters' own points, {after[0]:.1f} um placed together{aim}")


if __name__ == "__main__":
    main()
