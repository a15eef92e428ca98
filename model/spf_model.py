#!/usr/bin/env python3
"""Untimed reference model of spf_former.

Link stalls, the queue depth and the lead limit only delay traffic, so they
are not modelled. Every word that the former sends is appended to
Former.output.
"""

import argparse
import math
from collections import deque
from dataclasses import dataclass, field

LANES = 4
VIEWS = ("u", "v", "x")
SLOT_CLUSTERS = 64
KEPT_PER_U = 4
EXTRA_PER_U = 4
EXTRA_SLICE_U = 32
TABLE_ENTRIES = 256

CTRL = 0x0000
STATUS = 0x0004
WINDOW = 0x0008
WEIGHTS = 0x000C
PAIR_CYCLES = 0x0010
SLICES = 0x0014
DROPS = 0x0018
ERRORS = 0x001C
CLEAR = 0x0020
TABLE_ALL = 0x1000
TABLE_COPY = 0x2000
TABLE_COPY_STRIDE = 0x400

WINDOW_RESET = 0x3FFF << 16
WEIGHTS_RESET = 16
WINDOW_MASK = 0x3FFF3FFF
WEIGHTS_MASK = 0x0FFFFFFF

MASK32 = (1 << 32) - 1
MARKER_END = 1


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# word encoders

def cluster_word(centroid, charge, tag, width=1):
    return (centroid & 0x1FFF) << 19 | (width & 0xF) << 15 | (charge & 0x7FF) << 4 | (tag & 0xF)


def end_marker(tag):
    return MARKER_END << 4 | (tag & 0xF)


def idle_word(code=0):
    if code == MARKER_END:
        raise ValueError("charge code 1 is the end marker")
    return (code & 0x7FF) << 4


def table_entry(x0, slope_u, slope_v, half_width, valid=1):
    return (x0 & 0x1FFF) << 19 | (slope_u & 0x3F) << 13 | (slope_v & 0x3F) << 7 | (half_width & 0x3F) << 1 | (valid & 1)


def link_beats(words):
    """Pack words two to a beat, word 0 in the low half, padding with idle words."""
    padded = list(words)
    if len(padded) % 2:
        padded.append(idle_word())
    return [padded[n] | padded[n + 1] << 32 for n in range(0, len(padded), 2)]


@dataclass(frozen=True)
class Cluster:
    centroid: int
    charge: int


@dataclass
class Slot:
    tag: int
    clusters: list = field(default_factory=list)
    overflow: bool = False
    tag_change: bool = False


@dataclass(frozen=True)
class Entry:
    x0: int
    slope_u: int
    slope_v: int
    half_width: int
    valid: bool

    @classmethod
    def decode(cls, word):
        return cls(
            x0=bits(word, 31, 19),
            slope_u=to_signed(bits(word, 18, 13), 6),
            slope_v=to_signed(bits(word, 12, 7), 6),
            half_width=bits(word, 6, 1),
            valid=bool(word & 1),
        )


@dataclass(frozen=True)
class Triplet:
    u_index: int
    v_index: int
    x_index: int
    x: int
    y: int
    charge: int
    score: int


class Ingress:
    def __init__(self):
        self.synced = False
        self.drop_tag = None
        self.open = None
        self.closed = deque()

    def take_beat(self, beat):
        """Returns the number of slots that the beat closed by a change of tag."""
        return self.take_word(beat & MASK32) + self.take_word(beat >> 32 & MASK32)

    def take_word(self, word):
        width = bits(word, 18, 15)
        charge = bits(word, 14, 4)
        tag = bits(word, 3, 0)
        is_marker = width == 0

        # drop the slice cut by the reset, up to an end marker or a cluster of another tag
        if not self.synced:
            if is_marker:
                self.synced = charge == MARKER_END
                return 0
            if self.drop_tag is None or self.drop_tag == tag:
                self.drop_tag = tag
                return 0
            self.synced = True

        if is_marker and charge != MARKER_END:
            return 0

        if is_marker:
            if self.open is None:
                self.open = Slot(tag)
            elif self.open.tag != tag:
                self.open.tag_change = True
            return self._close()

        changed = 0
        if self.open is not None and self.open.tag != tag:
            self.open.tag_change = True
            changed = self._close()
        if self.open is None:
            self.open = Slot(tag)

        if len(self.open.clusters) < SLOT_CLUSTERS:
            self.open.clusters.append(Cluster(bits(word, 31, 19), charge))
        else:
            self.open.overflow = True
        return changed

    def _close(self):
        slot = self.open
        self.open = None
        self.closed.append(slot)
        return int(slot.tag_change)


def views_behind(tags):
    """Views whose tag is 1 to 8 behind some other view, modulo 16."""
    return {
        view for view in VIEWS
        if any(1 <= (tags[other] - tags[view]) % 16 <= 8 for other in VIEWS if other != view)
    }


def pairing_time(partner_counts, lanes=LANES):
    """Pairing cycles of one slice from its first pair to its last, as (least, most).

    A u cluster without partners between the first and the last pair may take
    no cycle or one, so the two bounds differ when there are such clusters.
    """
    busy = [index for index, count in enumerate(partner_counts) if count]
    if not busy:
        return (0, 0)
    span = partner_counts[busy[0]:busy[-1] + 1]
    least = sum(math.ceil(count / lanes) for count in span)
    return (least, least + span.count(0))


def full_slice_pairing_time(lanes=LANES):
    return pairing_time([16] * 64, lanes)[0]


def space_point_word(triplet, tag):
    return (
        (triplet.x & 0x1FFF) << 51
        | (triplet.y & 0xFFF) << 39
        | max(1, triplet.charge) << 27
        | triplet.score << 22
        | triplet.u_index << 16
        | triplet.v_index << 10
        | triplet.x_index << 4
        | tag
    )


def end_of_slice_word(tag, overflow, tag_change, points, candidates):
    u_over, v_over, x_over = overflow
    return (
        int(u_over) << 63
        | int(v_over) << 62
        | int(x_over) << 61
        | int(tag_change) << 60
        | points << 51
        | candidates << 42
        | tag
    )


class Former:
    def __init__(self, lanes=LANES):
        if not 1 <= lanes <= 5:
            raise ValueError("LANES must be 1 to 5")
        self.lanes = lanes

        # tables are SRAM and keep their contents through rst_n
        self.tables = [[None] * TABLE_ENTRIES for _ in range(lanes)]
        self.output = []
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.window = WINDOW_RESET
        self.weights = WEIGHTS_RESET
        self.ingress = {view: Ingress() for view in VIEWS}
        self.clear_counters()

    def clear_counters(self):
        self.pair_cycles = (0, 0)
        self.slices = 0
        self.drops = {view: 0 for view in VIEWS}
        self.tag_changes = 0
        self.overflow_slices = 0

    # links

    def push(self, view, beat):
        changed = self.ingress[view].take_beat(beat)
        self.tag_changes = min(255, self.tag_changes + changed)
        self._advance()

    # apb

    def _table_target(self, address):
        """(copy or None for every copy, entry), or None when not a table address."""
        if address & 3:
            return None
        if TABLE_ALL <= address < TABLE_ALL + 4 * TABLE_ENTRIES:
            return (None, (address - TABLE_ALL) >> 2)
        offset = address - TABLE_COPY
        if 0 <= offset < TABLE_COPY_STRIDE * self.lanes:
            return (offset // TABLE_COPY_STRIDE, (offset % TABLE_COPY_STRIDE) >> 2)
        return None

    def _guard_closed(self):
        # the model never stops in mid-slice, so BUSY reads 0 between calls
        return bool(self.ctrl & 1)

    def apb_write(self, address, data):
        """Returns PSLVERR."""
        data &= MASK32

        if address == CTRL:
            self.ctrl = data & 1
            self._advance()
            return False
        if address == CLEAR:
            if data & 1:
                self.clear_counters()
            return False
        if address in (STATUS, PAIR_CYCLES, SLICES, DROPS, ERRORS):
            return False

        target = self._table_target(address)
        if address not in (WINDOW, WEIGHTS) and target is None:
            return True
        if self._guard_closed():
            return True

        if address == WINDOW:
            self.window = data & WINDOW_MASK
        elif address == WEIGHTS:
            self.weights = data & WEIGHTS_MASK
        else:
            copy, entry = target
            copies = range(self.lanes) if copy is None else [copy]
            for lane in copies:
                self.tables[lane][entry] = data
        return False

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR)."""
        # PAIR_CYCLES reads as the least bound, see pairing_time
        registers = {
            CTRL: self.ctrl,
            STATUS: 0,
            PAIR_CYCLES: self.pair_cycles[0],
            SLICES: self.slices,
            DROPS: self.drops["u"] | self.drops["v"] << 8 | self.drops["x"] << 16,
            ERRORS: self.tag_changes | self.overflow_slices << 8,
            CLEAR: 0,
        }
        if address in registers:
            return (registers[address], False)

        target = self._table_target(address)
        if address not in (WINDOW, WEIGHTS) and target is None:
            return (0, True)
        if address == WINDOW:
            return (self.window, False)
        if address == WEIGHTS:
            return (self.weights, False)
        if self._guard_closed():
            return (0, True)
        copy, entry = target
        word = self.tables[copy or 0][entry]
        if word is None:
            raise ValueError(f"table entry {entry} read before it was written")
        return (word, False)

    # sequencer

    def _advance(self):
        while self.ctrl & 1 and all(self.ingress[view].closed for view in VIEWS):
            tags = {view: self.ingress[view].closed[0].tag for view in VIEWS}
            if len(set(tags.values())) == 1:
                slots = [self.ingress[view].closed.popleft() for view in VIEWS]
                self._run_slice(slots)
                continue
            for view in views_behind(tags):
                self.ingress[view].closed.popleft()
                self.drops[view] = min(255, self.drops[view] + 1)

    def _entry(self, index):
        words = {self.tables[lane][index] for lane in range(self.lanes)}
        if None in words:
            raise ValueError(f"table entry {index:#04x} looked up before it was written")
        if len(words) > 1:
            # which lane takes which pair is not visible at the ports
            raise ValueError(f"table copies differ at entry {index:#04x}")
        return Entry.decode(words.pop())

    def _triplet(self, u_index, u_cluster, v_index, v_cluster, x_clusters):
        entry = self._entry((u_cluster.centroid >> 9) << 4 | (v_cluster.centroid >> 9))
        if not entry.valid:
            return None

        du = u_cluster.centroid & 0x1FF
        dv = v_cluster.centroid & 0x1FF
        predicted = entry.x0 + (entry.slope_u * du + entry.slope_v * dv) // 16

        # nearest x in the road, lowest index among equals
        chosen = None
        for x_index, x_cluster in enumerate(x_clusters):
            residual = abs(x_cluster.centroid - predicted)
            if residual <= entry.half_width and (chosen is None or residual < chosen[1]):
                chosen = (x_index, residual)
        if chosen is None:
            return None
        x_index, residual = chosen
        x_cluster = x_clusters[x_index]

        y = (u_cluster.centroid - v_cluster.centroid) * 74 // 256
        y = max(-2048, min(2047, y))
        charge = min(4095, u_cluster.charge + v_cluster.charge + x_cluster.charge)

        w_res = bits(self.weights, 7, 0)
        w_chg = bits(self.weights, 15, 8)
        q_exp = bits(self.weights, 27, 16)
        score = residual * w_res // 16 + abs(charge - q_exp) * w_chg // 256
        score = min(31, score)

        return Triplet(u_index, v_index, x_index, x_cluster.centroid, y, charge, score)

    def _run_slice(self, slots):
        tag = slots[0].tag
        u_clusters, v_clusters, x_clusters = (slot.clusters for slot in slots)
        win_lo = bits(self.window, 13, 0)
        win_hi = bits(self.window, 29, 16)

        # pairing and ranking, in u index order
        candidates = []
        partner_counts = []
        for u_index, u_cluster in enumerate(u_clusters):
            partners = [
                v_index for v_index, v_cluster in enumerate(v_clusters)
                if win_lo <= u_cluster.centroid + v_cluster.centroid <= win_hi
            ]
            partner_counts.append(len(partners))

            triplets = []
            for v_index in partners:
                triplet = self._triplet(u_index, u_cluster, v_index, v_clusters[v_index], x_clusters)
                if triplet is not None:
                    triplets.append(triplet)

            # best four, and up to four extras in slices of at most 32 u clusters
            ranked = sorted(triplets, key=lambda triplet: (triplet.score, triplet.v_index))
            stored = KEPT_PER_U + EXTRA_PER_U if len(u_clusters) <= EXTRA_SLICE_U else KEPT_PER_U
            candidates.extend(reversed(ranked[:stored]))

        # arbitration, best score first and newest first within a score
        order = sorted(range(len(candidates)), key=lambda position: (candidates[position].score, -position))
        used = {view: set() for view in VIEWS}
        accepted = []
        for position in order:
            candidate = candidates[position]
            indices = {"u": candidate.u_index, "v": candidate.v_index, "x": candidate.x_index}
            if any(indices[view] in used[view] for view in VIEWS):
                continue
            for view in VIEWS:
                used[view].add(indices[view])
            accepted.append(candidate)

        overflow = tuple(slot.overflow for slot in slots)
        tag_change = any(slot.tag_change for slot in slots)
        for candidate in accepted:
            self.output.append(space_point_word(candidate, tag))
        self.output.append(end_of_slice_word(tag, overflow, tag_change, len(accepted), len(candidates)))

        # counters
        bounds = pairing_time(partner_counts, self.lanes)
        self.pair_cycles = tuple(min(0xFFFF, max(old, new)) for old, new in zip(self.pair_cycles, bounds))
        self.slices = (self.slices + 1) & 0xFFFF
        if any(overflow):
            self.overflow_slices = min(255, self.overflow_slices + 1)


def main():
    parser = argparse.ArgumentParser(description="Pairing time of a full slice (64 u clusters, 16 partners each).")
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4, 5])
    arguments = parser.parse_args()

    print("lanes  pairing cycles")
    for lanes in arguments.lanes:
        print(f"{lanes:5d}  {full_slice_pairing_time(lanes):14d}")


if __name__ == "__main__":
    main()
