"""Stream-level model of mud_top: Gram and MF streams in, egress words out.

Gram beats are (data, last) pairs, MF REs are (data, first, last, slot)
tuples. The model runs the Gram stream no further ahead than the MF stream
needs. After an error it resumes at the first slot start after the error
whose marker matches, as the detector does however far the Gram stream ran
ahead.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import cg

GRAM_KIND = 1
CONFIG_KIND = 2
GRAM_BEATS = 17
CONFIG_BEATS = 4
PRB_COUNT = 133
SUBCARRIERS = 12
PARTITIONS = 4
SLOT_MODULUS = 4

RESET_LAYERS = 8
RESET_SCALING = 256
RESET_MAP = tuple(prb % PARTITIONS for prb in range(PRB_COUNT))


@dataclass
class Config:
    layers: int = RESET_LAYERS
    scaling: int = RESET_SCALING
    partition_map: tuple = RESET_MAP
    configured: bool = False


@dataclass
class GramPacket:
    beat: int
    prb: int
    symbols: int
    first: bool
    slot: int
    matrix: list
    layers: int
    scaling: int
    partition: int
    configured: bool

    def codes(self):
        masked = cg.mask_matrix(self.matrix, self.layers)
        return cg.sinr_codes(masked, self.scaling, self.layers)


@dataclass
class ConfigPacket:
    beat: int
    config: Config
    clear: bool


@dataclass
class Malformed:
    beat: int
    reason: str
    gram_kind: bool = False
    # a Gram packet with a good header keeps a SINR FIFO entry, any other is a gap
    entry: bool = False


@dataclass
class Word:
    data: int
    first: bool
    slot: int


@dataclass
class Result:
    words: list = field(default_factory=list)
    flags: dict = field(default_factory=dict)
    log: list = field(default_factory=list)


def header_fields(header):
    return {
        "kind": header >> 124,
        "prb": header & 0xFF,
        "symbols": (header >> 8) & 0x7,
        "first": bool((header >> 11) & 1),
        "slot": (header >> 12) & 0x3,
        "layers": header & 0xF,
        "scaling": (header >> 16) & 0xFFFF,
        "clear": bool((header >> 32) & 1),
    }


def decode_map(beats):
    word = beats[0] | (beats[1] << 128) | (beats[2] << 256)
    return tuple((word >> (2 * prb)) & 0x3 for prb in range(PRB_COUNT))


def malformed_reason(fields, beats):
    kind = fields["kind"]
    if kind not in (GRAM_KIND, CONFIG_KIND):
        return f"kind {kind}"

    length = GRAM_BEATS if kind == GRAM_KIND else CONFIG_BEATS
    for index, (_, last) in enumerate(beats[:length]):
        if last and index < length - 1:
            return f"last on beat {index}"
    if len(beats) >= length and not beats[length - 1][1]:
        return "last missing"

    if kind == GRAM_KIND:
        if fields["prb"] >= PRB_COUNT:
            return f"prb {fields['prb']}"
        if not 1 <= fields["symbols"] <= 4:
            return f"symbols {fields['symbols']}"
    elif not 1 <= fields["layers"] <= cg.LAYERS:
        return f"layers {fields['layers']}"
    return None


def decode_gram_stream(beats):
    """Split the Gram stream into configuration, Gram and malformed packets."""
    items = []
    config = Config()
    position = 0

    while position < len(beats):
        fields = header_fields(beats[position][0])
        length = GRAM_BEATS if fields["kind"] == GRAM_KIND else CONFIG_BEATS
        packet = beats[position:position + length]
        reason = malformed_reason(fields, packet)

        # a malformed packet is discarded through its next beat with last
        if reason is not None:
            gram_kind = fields["kind"] == GRAM_KIND
            good_header = (gram_kind and fields["prb"] < PRB_COUNT and 1 <= fields["symbols"] <= 4
                           and not beats[position][1])
            items.append(Malformed(position, reason, gram_kind, good_header))
            while position < len(beats) and not beats[position][1]:
                position += 1
            position += 1
            continue

        # a packet cut off by the end of the stream is never complete
        if len(packet) < length:
            break

        if fields["kind"] == CONFIG_KIND:
            config = Config(fields["layers"], fields["scaling"],
                            decode_map([data for data, _ in packet[1:]]), True)
            items.append(ConfigPacket(position, config, fields["clear"]))
        else:
            matrix = cg.unpack_gram_beats([data for data, _ in packet[1:]])
            items.append(GramPacket(position, fields["prb"], fields["symbols"],
                                    fields["first"], fields["slot"], matrix, config.layers,
                                    config.scaling, config.partition_map[fields["prb"]],
                                    config.configured))
        position += length

    return items


def config_beats(layers=8, scaling=256, partition_map=RESET_MAP, clear=False):
    header = (CONFIG_KIND << 124) | layers | (scaling << 16) | (int(clear) << 32)
    word = 0
    for prb, partition in enumerate(partition_map):
        word |= partition << (2 * prb)
    mask = (1 << 128) - 1
    data = [header, word & mask, (word >> 128) & mask, (word >> 256) & mask]
    return [(beat, index == len(data) - 1) for index, beat in enumerate(data)]


def gram_beats(prb, symbols, first, slot, matrix):
    header = ((GRAM_KIND << 124) | prb | (symbols << 8) | (int(first) << 11)
              | (slot << 12))
    data = [header] + cg.pack_gram_beats(matrix)
    return [(beat, index == len(data) - 1) for index, beat in enumerate(data)]


def egress_word(solution, codes):
    word = 0
    for k, ((x_i, x_q), code) in enumerate(zip(solution, codes)):
        lane = (x_i & 0xFFFF) | ((x_q & 0xFFFF) << 16) | (code << 32)
        word |= lane << (40 * k)
    return word


class Detector:
    def __init__(self, gram_stream, mf_stream):
        self.items = decode_gram_stream(gram_stream)
        self.mf = mf_stream
        self.item_index = 0
        self.mf_index = 0
        self.flags = {"gram_error": False, "burst_error": False, "reset": True}
        self.result = Result()
        # after a marker was discarded with its first-of-slot packet, the next marker
        # discards Gram markers at every difference until they match
        self.doubted = False
        self.resumed = False

        # slot index of an RE: count of MF markers up to it, less one
        self.marker_index = []
        count = -1
        for _, first, _, _ in mf_stream:
            count += first
            self.marker_index.append(count)

    def log(self, text):
        self.result.log.append(text)

    def next_item(self):
        """Next Gram or malformed packet; configuration is applied on the way."""
        while self.item_index < len(self.items):
            item = self.items[self.item_index]
            self.item_index += 1
            if isinstance(item, ConfigPacket):
                if item.clear:
                    for name in self.flags:
                        self.flags[name] = False
                continue
            if isinstance(item, Malformed):
                self.flags["gram_error"] = True
                self.log(f"gram beat {item.beat}: malformed packet, {item.reason}")
            return item
        return None

    def burst_error(self, packet, text):
        self.flags["burst_error"] = True
        self.log(f"mf re {self.mf_index}, prb {packet.prb}: {text}")

    def run_burst(self, packet):
        """Pair one burst with its packet and return how the burst ended."""
        _, first, _, slot = self.mf[self.mf_index]
        if first != packet.first or (first and slot != packet.slot):
            self.burst_error(packet, "first RE does not match its Gram packet")
            if first and packet.first:
                # a marker in step with a first-of-slot packet is that packet's burst
                # with a wrong slot number, and is discarded with it
                self.mf_index += 1
                self.doubted = True
                return "in step ended" if self.mf[self.mf_index - 1][2] else "in step"
            return "mismatch"

        codes = packet.codes()
        length = SUBCARRIERS * packet.symbols
        solutions = []
        for index in range(length):
            if self.mf_index >= len(self.mf):
                return "end"
            data, first, last, _ = self.mf[self.mf_index]
            if index > 0 and first:
                self.burst_error(packet, f"slot marker inside a burst after {index} REs")
                return "error"

            b = cg.unpack_vector(data)
            if index < packet.symbols:
                x0 = [(0, 0)] * cg.LAYERS
            else:
                x0 = solutions[index - packet.symbols]
            x, _ = cg.solve_re(packet.matrix, b, x0, packet.layers)
            solutions.append(x)
            self.result.words.append(Word(egress_word(x, codes), index == 0 and packet.first,
                                          self.marker_index[self.mf_index]))
            self.mf_index += 1

            if last and index < length - 1:
                self.burst_error(packet, f"short burst of {index + 1} REs")
                return "error"
            if index == length - 1 and not last:
                self.burst_error(packet, "long burst")
                return "error"
        return "complete"

    def resynchronize(self, credit=0):
        """Discard both streams up to matching slot markers. The credit counts the MF
        bursts ended less the Gram packets discarded since the error."""
        gram_candidate = None
        mf_candidate = None
        mf_start = self.mf_index
        # packets that the credit lets the head discard while no marker is held
        pending = 0
        while True:
            while gram_candidate is None:
                item = self.next_item()
                if item is None:
                    return None
                if isinstance(item, GramPacket) and item.first and item.configured:
                    gram_candidate = item
                elif isinstance(item, GramPacket) or (isinstance(item, Malformed) and item.gram_kind):
                    credit -= 1
                    if mf_candidate is None and not (isinstance(item, Malformed) and not item.entry):
                        pending += 1

            while mf_candidate is None:
                if self.mf_index >= len(self.mf):
                    return None
                if self.mf[self.mf_index][1]:
                    mf_candidate = self.mf_index
                    # a marker that arrives with the head ahead of the MF stream ends the doubt
                    ended = sum(last for _, _, last, _ in self.mf[mf_start:mf_candidate])
                    if credit + pending + ended < 0:
                        self.doubted = False
                    pending = 0
                else:
                    self.mf_index += 1

            mf_slot = self.mf[mf_candidate][3]
            distance = (gram_candidate.slot - mf_slot) % SLOT_MODULUS
            ended = sum(last for _, _, last, _ in self.mf[mf_start:mf_candidate])
            in_step = self.resumed and not self.doubted and credit + ended in (0, 1)
            if distance == 0:
                self.doubted = False
                self.resumed = True
                self.log(f"resume at prb {gram_candidate.prb}, slot {gram_candidate.slot}, "
                         f"mf re {mf_candidate}")
                return gram_candidate
            if distance == 3 and in_step:
                # a marker one slot ahead of a waiting slot start, in step with it
                self.log(f"mf marker of slot {mf_slot} at re {mf_candidate} discarded "
                         f"with gram marker of slot {gram_candidate.slot}")
                self.mf_index += 1
                mf_candidate = None
                gram_candidate = None
                credit -= 1
                self.doubted = True
            elif distance in (1, 2) and not self.doubted:
                self.log(f"mf marker of slot {mf_slot} at re {mf_candidate} discarded "
                         f"against gram marker of slot {gram_candidate.slot}")
                self.mf_index += 1
                mf_candidate = None
                self.doubted = False
            else:
                self.log(f"gram marker of slot {gram_candidate.slot} at beat "
                         f"{gram_candidate.beat} discarded against mf marker of slot {mf_slot}")
                gram_candidate = None
                credit -= 1

    def run(self):
        packet = self.resynchronize()
        while packet is not None:
            if self.mf_index >= len(self.mf):
                break

            outcome = self.run_burst(packet)
            if outcome == "end":
                break
            # a discarded packet counts against the credit, unless the marker discarded
            # with it also ended its burst
            credit = {"mismatch": -1, "in step": -1, "in step ended": 0}.get(outcome, 0)
            if outcome == "complete":
                packet = self.next_item()
                if not isinstance(packet, Malformed):
                    continue
                credit = -1 if packet.gram_kind else 0

            # a malformed packet takes effect at its place in pairing order
            packet = self.resynchronize(credit)

        # flags seen in the rest of the Gram stream
        while self.next_item() is not None:
            pass
        self.result.flags = dict(self.flags)
        return self.result


def run(gram_stream, mf_stream):
    return Detector(gram_stream, mf_stream).run()


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def read_case(folder):
    folder = Path(folder)
    gram = [(word & ((1 << 128) - 1), bool((word >> 128) & 1))
            for word in read_hex(folder / "gram.hex")]
    mf = [(word & ((1 << 256) - 1), bool((word >> 256) & 1), bool((word >> 257) & 1),
           (word >> 258) & 3) for word in read_hex(folder / "mf.hex")]
    expected = read_hex(folder / "expected.hex")
    counts = read_hex(folder / "counts.hex")
    events = read_hex(folder / "events.hex") if (folder / "events.hex").exists() else None
    return gram, mf, expected, counts, events


def expected_line(word):
    return word.data | (word.first << 320) | (word.slot << 324)


def flags_word(flags):
    return flags["gram_error"] | (flags["burst_error"] << 1) | (flags["reset"] << 2)


def check_case(folder):
    """Run the model on a case folder and compare with its expected files."""
    gram, mf, expected, counts, events = read_case(folder)
    result = run(gram, mf)
    errors = []
    if counts != [len(gram), len(mf), len(expected)]:
        errors.append(f"counts {counts} against {len(gram)}, {len(mf)}, {len(expected)} lines")
    got = [expected_line(word) for word in result.words]
    if len(got) != len(expected):
        errors.append(f"{len(got)} words against {len(expected)} expected")
    for index, (model_word, file_word) in enumerate(zip(got, expected)):
        if model_word != file_word:
            errors.append(f"word {index} differs")
            break
    if events is not None and events != [flags_word(result.flags)]:
        errors.append(f"flags {flags_word(result.flags):04x} against {events[0]:04x}")
    return errors


def selftest():
    failures = []
    passed = []

    def check(name, got, expected):
        if got == expected:
            passed.append(name)
        else:
            failures.append(f"{name}: got {got}, expected {expected}")

    identity = [[(4096, 0) if i == j else (0, 0) for j in range(cg.LAYERS)]
                for i in range(cg.LAYERS)]
    masked = [list(row) for row in identity]
    masked[7][7] = (-5, 3)

    def burst(count, first, slot, last_at, offset):
        return [(cg.pack_vector([(offset + 100 * index, -50), (7, index)] + [(999, -999)] * 6),
                 first and index == 0, index == last_at, slot if index == 0 else 0)
                for index in range(count)]

    # not yet configured, so the first slot is discarded
    gram = gram_beats(3, 1, True, 0, identity)
    mf = burst(12, True, 0, 11, 0)

    gram += config_beats(layers=2, scaling=256, clear=True)
    gram += gram_beats(5, 1, True, 1, masked)
    mf += burst(12, True, 1, 11, 1000)

    # short burst of 5, then the rest of the slot is discarded
    gram += gram_beats(6, 1, False, 1, identity)
    mf += burst(5, False, 0, 4, 2000)
    gram += gram_beats(7, 1, False, 1, identity)
    mf += burst(12, False, 0, 11, 3000)

    # kind 3, then a new slot
    gram += [((3 << 124) | data, last) for data, last in gram_beats(8, 1, False, 1, identity)]
    gram += config_beats(layers=8, scaling=256)
    gram += gram_beats(0, 1, True, 2, identity)
    mf += burst(12, True, 2, 11, 4000)

    result = run(gram, mf)
    words = result.words
    check("word count", len(words), 29)
    check("first flags", [index for index, word in enumerate(words) if word.first], [0, 17])
    check("slot index", (words[0].slot, words[16].slot, words[17].slot), (1, 1, 2))
    check("layer 0 of word 0", words[0].data & 0xFF_FFFF_FFFF, 1000 | (65486 << 16) | (160 << 32))
    check("layer 1 of word 3", (words[3].data >> 40) & 0xFF_FFFF_FFFF, 7 | (3 << 16) | (160 << 32))
    check("inactive layers", words[3].data >> 80, 0)
    check("short burst", (words[16].data & 0xFFFF), 2400)
    check("layer 7 after resume", (words[28].data >> 280) & 0xFF_FFFF_FFFF,
          999 | ((-999 & 0xFFFF) << 16) | (160 << 32))
    check("flags", result.flags, {"gram_error": True, "burst_error": True, "reset": False})

    # slot differences at resynchronization: MF markers 3 and 0 against Gram marker 1
    # are discarded (differences 2 and 1)
    gram = config_beats(layers=8, scaling=256) + gram_beats(0, 1, True, 1, identity)
    mf = burst(12, True, 3, 11, 0) + burst(12, True, 0, 11, 100) + burst(12, True, 1, 11, 200)
    result = run(gram, mf)
    check("differences 2 and 1", [(word.slot, word.data & 0xFFFF) for word in result.words],
          [(2, 200 + 100 * index) for index in range(12)])

    # Gram marker 1 against MF marker 2 is discarded (difference 3)
    gram = config_beats(layers=8, scaling=256)
    gram += gram_beats(0, 1, True, 1, identity) + gram_beats(0, 1, True, 2, identity)
    result = run(gram, burst(12, True, 2, 11, 0))
    check("difference 3", [word.data & 0xFFFF for word in result.words],
          [100 * index for index in range(12)])

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"detector selftest: {len(passed)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main(arguments):
    if arguments == ["--selftest"]:
        return selftest()
    if not arguments:
        print("usage: python3 model/detector.py --selftest | CASE_FOLDER...", file=sys.stderr)
        return 2
    failed = 0
    for folder in arguments:
        errors = check_case(folder)
        for error in errors:
            print(f"FAIL {folder}: {error}")
        failed += bool(errors)
    print(f"detector model: {len(arguments) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
