#!/usr/bin/env python3
"""Bit-accurate reference model of the Flaxen-BVH build."""

import argparse
import struct
import sys
from fractions import Fraction

GRID_MAX = 4095
WHOLE_GRID = (0, 0, 0, GRID_MAX, GRID_MAX, GRID_MAX)
FIXED_LIMIT = 1 << 39
LANE_RECORDS = 512
KEY_BITS = 30
POSITION_BITS = 11
BOX_BYTES = 24
LINE_BYTES = 64
CHILD_SLOTS = 4
PRIMITIVE_FLAG = 1 << 31


# fp32 and fixed point

def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_decode(bits):
    """Return None for a non-finite value, else (mantissa, exponent) with value = mantissa * 2**exponent."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return (0, 0)
    mantissa = (1 << 23) | fraction
    if sign:
        mantissa = -mantissa
    return (mantissa, exponent - 150)


def fp32_fraction(bits):
    decoded = fp32_decode(bits)
    if decoded is None:
        return None
    mantissa, exponent = decoded
    return Fraction(mantissa) * Fraction(2) ** exponent


def fixed_product(a_bits, b_bits, round_up):
    """F(a * b): the exact product with 8 fraction bits, or None on a non-finite input or overflow."""
    a = fp32_decode(a_bits)
    b = fp32_decode(b_bits)
    if a is None or b is None:
        return None
    mantissa = a[0] * b[0]
    shift = a[1] + b[1] + 8
    if shift >= 0:
        value = mantissa << shift
    elif round_up:
        value = -((-mantissa) >> -shift)
    else:
        value = mantissa >> -shift
    if value < -FIXED_LIMIT or value >= FIXED_LIMIT:
        return None
    return value


# snapping and keys

class Header:
    def __init__(self, origin_bits, scale_bits):
        self.origin_bits = tuple(origin_bits)
        self.scale_bits = tuple(scale_bits)
        self.low = []
        self.high = []
        self.error = False
        for axis in range(3):
            low = fixed_product(origin_bits[axis], scale_bits[axis], False)
            high = fixed_product(origin_bits[axis], scale_bits[axis], True)
            if low is None or high is None or fp32_decode(scale_bits[axis]) is None:
                self.error = True
                low = 0
                high = 0
            self.low.append(low)
            self.high.append(high)


def clamp_cell(fixed):
    return min(max(fixed >> 8, 0), GRID_MAX)


def snap_box(header, coordinate_bits):
    """Return (grid box as xmin, ymin, zmin, xmax, ymax, zmax, error flag)."""
    if header.error:
        return WHOLE_GRID, True
    cells = []
    for k in range(6):
        axis = k % 3
        is_max = k >= 3
        product = fixed_product(coordinate_bits[k], header.scale_bits[axis], is_max)
        if product is None:
            return WHOLE_GRID, True
        if is_max:
            cells.append(clamp_cell(product - header.low[axis]))
        else:
            cells.append(clamp_cell(product - header.high[axis]))
    return tuple(cells), False


def morton_key(box):
    key = 0
    centres = [(box[axis] + box[axis + 3]) >> 1 for axis in range(3)]
    for j in range(10):
        key |= ((centres[0] >> (j + 2)) & 1) << (3 * j + 2)
        key |= ((centres[1] >> (j + 2)) & 1) << (3 * j + 1)
        key |= ((centres[2] >> (j + 2)) & 1) << (3 * j)
    return key


def pack_grid_box(box):
    value = 0
    for k in range(6):
        value |= box[k] << (12 * k)
    return value


def initial_position(index):
    return LANE_RECORDS * (index % 4) + (index >> 2)


def common_prefix(keys, position):
    difference = keys[position] ^ keys[position + 1]
    if difference:
        return KEY_BITS - difference.bit_length()
    return KEY_BITS + POSITION_BITS - (position ^ (position + 1)).bit_length()


# l2 image

def parse_image(lines, count):
    """lines: list of 512-bit integers from the header line on."""
    header_line = lines[0]
    words = [(header_line >> (32 * k)) & 0xFFFFFFFF for k in range(6)]
    header = Header(words[0:3], words[3:6])
    body = b"".join(line.to_bytes(LINE_BYTES, "little") for line in lines[1:])
    if len(body) < BOX_BYTES * count:
        raise ValueError("image holds fewer than %d boxes" % count)
    boxes = []
    for index in range(count):
        boxes.append(struct.unpack_from("<6I", body, BOX_BYTES * index))
    return header, boxes


def make_image(origin_bits, scale_bits, boxes):
    """Return the 512-bit lines of an image from raw fp32 bit patterns."""
    header = b"".join(struct.pack("<I", bits) for bits in list(origin_bits) + list(scale_bits))
    lines = [int.from_bytes(header.ljust(LINE_BYTES, b"\0"), "little")]
    body = b"".join(struct.pack("<6I", *box) for box in boxes)
    line_count = (len(body) + LINE_BYTES - 1) // LINE_BYTES
    body = body.ljust(line_count * LINE_BYTES, b"\0")
    for k in range(line_count):
        lines.append(int.from_bytes(body[LINE_BYTES * k:LINE_BYTES * (k + 1)], "little"))
    return lines


def read_mem(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                lines.append(int(text, 16))
    return lines


def write_mem(path, words, first_line):
    with open(path, "w") as handle:
        handle.write(first_line + "\n")
        for word in words:
            handle.write("%0128x\n" % word)


# radix tree

class Node:
    __slots__ = ("index", "first", "last", "box", "left", "right", "size_class")

    def __init__(self, index, first, last, box, left, right):
        self.index = index
        self.first = first
        self.last = last
        self.box = box
        self.left = left
        self.right = right
        self.size_class = (last - first).bit_length()


def union_box(a, b):
    return tuple(min(a[k], b[k]) for k in range(3)) + tuple(max(a[k], b[k]) for k in range(3, 6))


def build_tree(grid_boxes, keys):
    """Return (sorted box indices, internal nodes by index, root reference).

    A reference is ("leaf", position) or ("node", index).
    """
    count = len(keys)
    order = sorted(range(count), key=lambda i: (keys[i], initial_position(i)))
    sorted_keys = [keys[i] for i in order]
    prefix = [common_prefix(sorted_keys, p) for p in range(count - 1)]
    nodes = [None] * (count - 1)
    waiting = {}
    root = ("leaf", 0) if count == 1 else None

    for position in range(count):
        reference = ("leaf", position)
        first = position
        last = position
        box = grid_boxes[order[position]]
        while count > 1:
            if first == 0 and last == count - 1:
                root = reference
                break
            if first == 0 or (last < count - 1 and prefix[last] > prefix[first - 1]):
                parent = last
                is_left = True
            else:
                parent = first - 1
                is_left = False
            if parent not in waiting:
                waiting[parent] = (reference, first, last, box, is_left)
                break
            other, other_first, other_last, other_box, other_left = waiting.pop(parent)
            if is_left == other_left:
                raise AssertionError("both children of node %d on one side" % parent)
            left, right = (reference, other) if is_left else (other, reference)
            first = min(first, other_first)
            last = max(last, other_last)
            box = union_box(box, other_box)
            nodes[parent] = Node(parent, first, last, box, left, right)
            reference = ("node", parent)
    if waiting:
        raise AssertionError("nodes left without a second child")
    return order, nodes, root


def node_record(node):
    """The 100-bit node record held in the lane's node store."""
    value = pack_grid_box(node.box)
    for shift, reference in ((72, node.left), (84, node.right)):
        flag = 1 if reference[0] == "leaf" else 0
        value |= ((flag << 11) | reference[1]) << shift
    value |= node.size_class << 96
    return value


# node store parity (the parity ECO)

FIELD_BITS = 25
FIELD_COUNT = 4
RECORD_BITS = FIELD_BITS * FIELD_COUNT
PARITY_SHIFT = RECORD_BITS
CHECKED_BITS = RECORD_BITS + FIELD_COUNT
WORD_BITS = 128
FIELD_MASK = (1 << FIELD_BITS) - 1
PREFIX_SHIFT = 94
PREFIX_MASK = 0x3F << PREFIX_SHIFT

# edges after the one at which the node SRAM samples the failing read
STICKY_EDGE = 1
CTL_ERROR_EDGE = 2
STATUS_EDGE = 4


def field_of(bit):
    """The parity field that a word bit belongs to, or None for the unchecked bits 127:104."""
    if bit < RECORD_BITS:
        return bit // FIELD_BITS
    if bit < CHECKED_BITS:
        return bit - PARITY_SHIFT
    return None


def record_parity(record):
    """Odd parity: bit f makes field f and itself hold an odd number of ones."""
    parity = 0
    for field in range(FIELD_COUNT):
        ones = bin((record >> (FIELD_BITS * field)) & FIELD_MASK).count("1")
        parity |= (1 - (ones & 1)) << field
    return parity


def stored_word(record):
    """The 128-bit node SRAM word that a write of this 100-bit record stores."""
    return record | (record_parity(record) << PARITY_SHIFT)


def parity_failures(word):
    """Fields of a read word that fail the check, as a 4-bit mask."""
    record = word & ((1 << RECORD_BITS) - 1)
    return ((word >> PARITY_SHIFT) & 0xF) ^ record_parity(record)


def flip_word(word, bits):
    for bit in bits:
        if not 0 <= bit < WORD_BITS:
            raise ValueError("bit %d is outside the 128-bit word" % bit)
        word ^= 1 << bit
    return word


def node_place(index):
    """(lane, node SRAM, address) of the word of internal node index."""
    return index >> 9, index & 1, (index & 511) >> 1


class Flip:
    """What a flip of some bits of one node word does, as the parity ECO specifies."""

    def __init__(self, node, bits, point, failures, read, result, certain=True):
        self.node = node
        self.bits = tuple(bits)
        self.point = point
        self.failures = failures
        self.read = read
        self.result = result
        self.certain = certain

    @property
    def detected(self):
        """True when the word is read and fails, or for an uncertain read, when it would fail."""
        return self.read is not None and self.failures != 0

    def describe(self):
        lane, sram, address = node_place(self.node)
        text = "flip node %d bits %s at %s: lane %d sram %d address %d, failing fields 0x%x" % (
            self.node, ",".join(str(bit) for bit in self.bits), self.point, lane, sram, address, self.failures)
        if self.read is None:
            text += ", never read, not detected"
        elif self.failures:
            text += ", detected at %s (sticky +%d, ctl_error +%d, STATUS.box_error +%d edges after the read)" % (
                self.read, STICKY_EDGE, CTL_ERROR_EDGE, STATUS_EDGE)
        else:
            text += ", read at %s, not detected" % self.read
        return text + ", result " + self.result


# collapse and output nodes

def collapse(nodes, index):
    node = nodes[index]
    children = [node.left, node.right]
    while len(children) < CHILD_SLOTS:
        best = None
        for slot, reference in enumerate(children):
            if reference[0] == "node":
                if best is None or nodes[reference[1]].size_class > nodes[children[best][1]].size_class:
                    best = slot
        if best is None:
            break
        expanded = nodes[children[best][1]]
        children[best:best + 1] = [expanded.left, expanded.right]
    return children


def scale_exponent(low, high):
    exponent = 0
    while (high - low) >> exponent > 255:
        exponent += 1
    return exponent


def output_node(parent_box, children):
    """children: list of (grid box, reference field of bits 79:48)."""
    exponents = [scale_exponent(parent_box[a], parent_box[a + 3]) for a in range(3)]
    word = parent_box[0] | (parent_box[1] << 12) | (parent_box[2] << 24)
    for axis in range(3):
        word |= exponents[axis] << (36 + 4 * axis)
    word |= len(children) << 48
    for slot, (box, reference) in enumerate(children):
        field = 0
        for k in range(6):
            axis = k % 3
            field |= ((box[k] - parent_box[axis]) >> exponents[axis]) << (8 * k)
        field |= reference << 48
        word |= field << (64 + 80 * slot)
    return word


def decode_output_node(word):
    parent_min = [(word >> (12 * a)) & 0xFFF for a in range(3)]
    exponents = [(word >> (36 + 4 * a)) & 0xF for a in range(3)]
    child_count = (word >> 48) & 7
    children = []
    for slot in range(child_count):
        field = (word >> (64 + 80 * slot)) & ((1 << 80) - 1)
        low = []
        high = []
        for axis in range(3):
            qmin = (field >> (8 * axis)) & 0xFF
            qmax = (field >> (24 + 8 * axis)) & 0xFF
            low.append(parent_min[axis] + (qmin << exponents[axis]))
            high.append(parent_min[axis] + ((qmax + 1) << exponents[axis]))
        children.append((low, high, field >> 48))
    return children


class Build:
    """Everything the model derives from one image."""

    def __init__(self, lines, count, parity=False):
        self.count = count
        self.header, self.inputs = parse_image(lines, count)
        snapped = [snap_box(self.header, box) for box in self.inputs]
        self.grid_boxes = [box for box, _ in snapped]
        self.box_errors = [error for _, error in snapped]
        self.box_error = any(self.box_errors)
        self.keys = [morton_key(box) for box in self.grid_boxes]
        self.order, self.nodes, self.root = build_tree(self.grid_boxes, self.keys)
        self.output = self.pack()
        self.parity = parity
        self.node_words = {}
        if parity:
            sorted_keys = [self.keys[i] for i in self.order]
            self.prefix = [common_prefix(sorted_keys, p) for p in range(count - 1)]
            self.node_words = {node.index: stored_word(node_record(node)) for node in self.nodes}

    def child_entry(self, reference):
        if reference[0] == "leaf":
            box_index = self.order[reference[1]]
            return self.grid_boxes[box_index], PRIMITIVE_FLAG | box_index
        return self.nodes[reference[1]].box, None

    def pack(self):
        """Output nodes in depth-first pre-order from the root, which is also their index."""
        if self.root[0] == "leaf":
            box, reference = self.child_entry(self.root)
            return [output_node(box, [(box, reference)])]
        words = []
        pending = [(self.root[1], None, None)]
        while pending:
            index, parent_slot, parent_position = pending.pop()
            output_index = len(words)
            if parent_slot is not None:
                words[parent_position] |= output_index << (64 + 80 * parent_slot + 48)
            children = collapse(self.nodes, index)
            entries = []
            internal = []
            for slot, reference in enumerate(children):
                box, field = self.child_entry(reference)
                if field is None:
                    field = 0
                    internal.append((slot, reference[1]))
                entries.append((box, field))
            words.append(output_node(self.nodes[index].box, entries))
            for slot, child in reversed(internal):
                pending.append((child, slot, output_index))
        return words

    def first_arrival_words(self, index):
        """The two words that node index can hold before its second child arrives, left child first.

        Each is (word, defined), where defined masks the bits that the specification fixes. The
        prefix at a far end of 0 or count - 1 does not exist, so those six bits and the parity of
        their field are left open.
        """
        node = self.nodes[index]
        words = []
        for reference, is_left in ((node.left, True), (node.right, False)):
            if reference[0] == "leaf":
                first = last = reference[1]
                box = self.grid_boxes[self.order[first]]
            else:
                child = self.nodes[reference[1]]
                first, last, box = child.first, child.last, child.box
            far = first if is_left else last
            if is_left:
                prefix = self.prefix[first - 1] if first > 0 else None
            else:
                prefix = self.prefix[last] if last < self.count - 1 else None
            record = pack_grid_box(box) | (reference[1] << 72) | (far << 83) | ((prefix or 0) << PREFIX_SHIFT)
            word = stored_word(record)
            defined = (1 << WORD_BITS) - 1
            if prefix is None:
                defined &= ~(PREFIX_MASK | (1 << (PARITY_SHIFT + 3)))
            words.append((word, defined))
        return words

    def flip(self, index, bits, point="pack"):
        """Model a flip of bits in the word of node index.

        point "pack": the flip lands after the node record is written and before the pack phase
        reads it. point "refit": it lands in the first-arrival word before the second child's
        arrival reads it.
        """
        if not self.parity:
            raise ValueError("the build was made without the parity option")
        if not 0 <= index < 2048:
            raise ValueError("node %d is outside the 2,048 node words" % index)
        failures = 0
        for bit in bits:
            field = field_of(bit)
            if field is not None:
                failures ^= 1 << field
        changes_record = any(bit < RECORD_BITS for bit in bits)
        internal = index < self.count - 1
        if not internal:
            return Flip(index, bits, point, failures, None, "unchanged")
        if point == "pack":
            assert parity_failures(flip_word(self.node_words[index], bits)) == failures
            read = "the first pack read of node %d" % index
            result = "not defined" if changes_record else "unchanged"
            return Flip(index, bits, point, failures, read, result)
        if point != "refit":
            raise ValueError("point must be pack or refit")

        # a second arrival within three cycles takes the record from the forwarding table
        read = "the second arrival's read of node %d, if that arrival reads the SRAM" % index
        result = "not defined if the word is read, else unchanged" if changes_record else "unchanged"
        return Flip(index, bits, point, failures, read, result, certain=False)

    def expected_words(self, mem_lines, parity_error=False):
        """The .exp image: summary word, then the nodes with internal child indices cleared."""
        box_error = self.box_error or parity_error
        summary = self.count | (len(self.output) << 12) | (int(box_error) << 24) | (mem_lines << 32)
        words = [summary]
        for word in self.output:
            for slot, (_, _, reference) in enumerate(decode_output_node(word)):
                if not reference & PRIMITIVE_FLAG:
                    word &= ~(((1 << 32) - 1) << (64 + 80 * slot + 48))
            words.append(word)
        return words


# checks

def check_build(build):
    """Return a list of faults: containment of inputs, grid boxes and quantized children, and leaf coverage."""
    faults = []
    header = build.header
    origins = [fp32_fraction(bits) for bits in header.origin_bits]
    scales = [fp32_fraction(bits) for bits in header.scale_bits]
    for index, coordinates in enumerate(build.inputs):
        if build.box_errors[index]:
            continue
        box = build.grid_boxes[index]
        values = [fp32_fraction(bits) for bits in coordinates]
        for axis in range(3):
            low = (values[axis] - origins[axis]) * scales[axis]
            high = (values[axis + 3] - origins[axis]) * scales[axis]
            if low < box[axis] or high > box[axis + 3] + 1:
                faults.append("box %d axis %d: input not inside its grid box" % (index, axis))

    # children always have larger indices than their parent in pre-order
    boxes = [None] * len(build.output)
    seen = []
    for number in reversed(range(len(build.output))):
        word = build.output[number]
        parent_min = [(word >> (12 * a)) & 0xFFF for a in range(3)]
        exponents = [(word >> (36 + 4 * a)) & 0xF for a in range(3)]
        children = decode_output_node(word)
        if not 1 <= len(children) <= CHILD_SLOTS:
            faults.append("node %d: child count %d" % (number, len(children)))
        total = None
        for low, high, reference in children:
            if reference & PRIMITIVE_FLAG:
                box = build.grid_boxes[reference & 0x7FFFFFFF]
                seen.append(reference & 0x7FFFFFFF)
            else:
                box = boxes[reference]
            total = box if total is None else union_box(total, box)
            for axis in range(3):
                if low[axis] > box[axis] or high[axis] < box[axis + 3] + 1:
                    faults.append("node %d: quantized child does not contain its grid box" % number)
        boxes[number] = total
        if list(total[:3]) != parent_min:
            faults.append("node %d: origin is not the minimum of its children" % number)
        for axis in range(3):
            if exponents[axis] != scale_exponent(total[axis], total[axis + 3]):
                faults.append("node %d: exponent of axis %d" % (number, axis))
    if sorted(seen) != list(range(build.count)):
        faults.append("leaf references do not cover every box exactly once")
    return faults


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Flaxen-BVH reference model")
    parser.add_argument("mem", help="L2 image, one 512-bit line per row from the header on")
    parser.add_argument("--count", type=int, help="box count; taken from NAME.exp when omitted")
    parser.add_argument("--exp", help="write the expected-result image to this file")
    parser.add_argument("--compare", action="store_true", help="compare with NAME.exp beside the image")
    parser.add_argument("--records", action="store_true", help="print the sorted records and node records")
    parser.add_argument("--parity", action="store_true",
                        help="print every node word with its parity bits, as the parity ECO stores it")
    parser.add_argument("--flip", metavar="NODE:BIT[,BIT]",
                        help="model a flip of these bits of a node word (with the parity ECO)")
    parser.add_argument("--flip-point", choices=("pack", "refit"), default="pack",
                        help="pack: in the node record before the pack reads; refit: in the first-arrival word")
    args = parser.parse_args(argv)
    parity = args.parity or args.flip is not None

    lines = read_mem(args.mem)
    expected_path = args.mem[:-4] + ".exp" if args.mem.endswith(".mem") else args.mem + ".exp"
    count = args.count
    stored = None
    if count is None or args.compare:
        stored = read_mem(expected_path)
        if count is None:
            count = stored[0] & 0xFFF
    build = Build(lines, count, parity)
    flip = None
    if args.flip is not None:
        node_text, bit_text = args.flip.split(":")
        flip = build.flip(int(node_text), [int(bit) for bit in bit_text.split(",")], args.flip_point)
    words = build.expected_words(len(lines), flip is not None and flip.detected and flip.certain)

    print("count %d nodes %d box_error %d" % (count, len(build.output), int(build.box_error)))
    if args.records:
        for position, index in enumerate(build.order):
            record = build.keys[index] | (index << 30) | (pack_grid_box(build.grid_boxes[index]) << 41)
            print("sorted %4d %029x" % (position, record))
        for node in build.nodes:
            print("node %4d %025x" % (node.index, node_record(node)))
        for number, word in enumerate(build.output):
            print("output %4d %0128x" % (number, word))
    if args.parity:
        for index in sorted(build.node_words):
            lane, sram, address = node_place(index)
            print("word %4d lane %d sram %d address %3d %032x" % (index, lane, sram, address, build.node_words[index]))
            for side, (word, defined) in zip(("left", "right"), build.first_arrival_words(index)):
                print("first %4d %-5s %032x defined %032x" % (index, side, word, defined))
    if flip is not None:
        print(flip.describe())

    status = 0
    faults = check_build(build)
    for fault in faults:
        print("FAULT " + fault)
    if faults:
        status = 1
    if args.exp and flip is not None and flip.detected and not flip.certain:
        print("no expected image: whether the word is read depends on the forwarding table")
    elif args.exp and flip is not None and flip.detected and flip.result != "unchanged":
        print("no expected image: the result after an error in bits 99:0 is not defined")
    elif args.exp:
        write_mem(args.exp, words, "// generated by model/bvh_model.py")
    if args.compare:
        if stored != words:
            print("MISMATCH against %s" % expected_path)
            status = 1
        else:
            print("matches %s" % expected_path)
    return status


if __name__ == "__main__":
    sys.exit(main())
