#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
from model.block import Event, Stimulus, sample_edges  # noqa: E402
from model.hexio import read_hex  # noqa: E402

CORE_PERIOD_NS = 13.333
SMP_PERIOD_NS = 30.547
RESTART_LIMIT = 8
CYCLE_LIMIT = 50000
DOMAINS = ("core", "smp")
GAP_KINDS = {1: "overrun", 2: "stop", 3: "flush"}
BANDS = ("L1", "L5")

# Exit codes, as scripts/gate_sim.py uses them
PASSED = 0
MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# BENCH LOG
TIME = r"(\d+\.\d+) ns: "
PATTERNS = {
    "case": re.compile(TIME + r"case (\S+): (\d+) rx words, (\d+) samples, (\d+) tx packets, (\d+) events$"),
    "stopped": re.compile(TIME + r"(core|smp)_clk stopped$"),
    "restarts": re.compile(TIME + r"(core|smp)_clk restarts, runt pulse first: ([01])$"),
    "with_reset": re.compile(TIME + r"(core|smp) domain restarted with reset: acknowledge fell on raw edge (\d+), "
                             r"running from edge (\d+)$"),
    "without_reset": re.compile(TIME + r"(core|smp) domain restarted: acknowledge fell on raw edge (\d+)$"),
    "summary": re.compile(TIME + r"(\d+) tx packets compared, (\d+) stops with (\d+) runt pulses, (\d+) resets, .*$"),
    "figure": re.compile(r"FIGURE restart_cycles (\d+)$"),
}
# A line with one of these words must match its pattern in full.
KEYWORDS = {
    "case": "case ",
    "stopped": "_clk stopped",
    "restarts": "_clk restarts",
    "with_reset": "domain restarted with reset",
    "without_reset": "domain restarted:",
    "summary": "tx packets compared",
    "figure": "FIGURE restart_cycles",
}


def read_log(path):
    if not path.is_file():
        raise CannotRun(f"no bench log {path}")
    found = {name: [] for name in PATTERNS}
    verdicts = []
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdicts.append(line)
            continue
        if line.startswith("ERROR"):
            errors.append(line)
            continue
        for name, keyword in KEYWORDS.items():
            if keyword not in line or (name == "case" and not re.match(TIME + "case ", line)):
                continue
            match = PATTERNS[name].match(line)
            if not match:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            found[name].append(match.groups())
            break
    for name in ("case", "summary"):
        if len(found[name]) != 1:
            raise CannotRun(f"{path}: {len(found[name])} '{KEYWORDS[name]}' lines, one is expected")
    if len(verdicts) != 1:
        raise CannotRun(f"{path}: {len(verdicts)} bench verdicts, one is expected")
    return found, verdicts[0], errors


# CASE FILES
def read_lines(path):
    if not path.is_file():
        raise CannotRun(f"no case file {path}")
    lines = []
    for line in path.read_text().splitlines():
        text = line.split("#")[0].strip()
        if text:
            lines.append(text.split())
    return lines


def read_case(folder):
    events = []
    for fields in read_lines(folder / "events.txt"):
        if len(fields) != 3:
            raise CannotRun(f"{folder / 'events.txt'}: cannot read '{' '.join(fields)}'")
        events.append(Event(float(fields[0]), fields[1], float(fields[2])))
    params = {}
    for fields in read_lines(folder / "params.txt"):
        if len(fields) != 2:
            raise CannotRun(f"{folder / 'params.txt'}: cannot read '{' '.join(fields)}'")
        params[fields[0]] = fields[1]
    idle = {}
    for fields in read_lines(folder / "smp_idle.txt"):
        if len(fields) != 2:
            raise CannotRun(f"{folder / 'smp_idle.txt'}: cannot read '{' '.join(fields)}'")
        idle[int(fields[0])] = int(fields[1])
    try:
        samples = bytes(read_hex(folder / "smp.hex"))
        tx = read_hex(folder / "tx.hex")
    except (OSError, ValueError) as error:
        raise CannotRun(str(error))
    if "smp_start_ns" not in params:
        raise CannotRun(f"{folder / 'params.txt'} has no smp_start_ns")
    stimulus = Stimulus(rx=[], samples=samples, events=events, smp_idle=idle,
                        smp_start_ns=float(params["smp_start_ns"]))
    return stimulus, packets(tx, folder / "tx.hex")


def packets(words, path):
    found = []
    index = 0
    while index < len(words):
        header = words[index]
        length = (header >> 16) & 0xFFF
        if index + 1 + length > len(words):
            raise CannotRun(f"{path}: packet {len(found)} (header {header:08x}) runs past the end")
        found.append((header >> 28, words[index + 1:index + 1 + length]))
        index += 1 + length
    return found


# WORD ACCOUNTING
# Words completed from the samples as the bench presents them. The packer
# starts again after a sample reset, and the word count after a core reset.
def completions(stimulus):
    edges = sample_edges(stimulus)
    resets = sorted(event.time for event in stimulus.events if event.kind == "smp_reset")
    done = []
    cleared = []
    packed = 0
    reset_index = 0
    for edge in edges:
        while reset_index < len(resets) and resets[reset_index] < edge:
            cleared.append((resets[reset_index], packed))
            packed = 0
            reset_index += 1
        packed += 1
        if packed == 8:
            done.append(edge)
            packed = 0
    cleared += [(time, 0) for time in resets[reset_index:]]
    return done, cleared


def words_before(done, core_resets, time):
    origin = max([reset for reset in core_resets if reset < time], default=0.0)
    return sum(1 for edge in done if origin < edge < time)


# REPORT
class Report:
    def __init__(self):
        self.failed = False

    def line(self, text):
        print(text, flush=True)

    def fail(self, text):
        self.failed = True
        self.line(f"FAIL {text}")


def within(event, stop):
    return stop.time <= event.time <= stop.time + stop.duration


def report_run(args, report):
    found, verdict, errors = read_log(args.log)
    stimulus, tx_packets = read_case(args.case)
    events = stimulus.events

    # Bench verdict and case
    case_name, rx_words, samples, case_packets, case_events = found["case"][0][1:]
    compared, stops_done, runts, resets_done = (int(value) for value in found["summary"][0][1:])
    end_ns = float(found["summary"][0][0])
    report.line(f"bench {verdict}, {compared} of {case_packets} tx packets compared, {stops_done} stops with "
                f"{runts} runt pulses, {resets_done} resets, run ends at {end_ns:.3f} ns")
    if verdict != "BENCH PASS" or errors:
        report.fail(f"the bench did not pass ({len(errors)} ERROR lines)")
    if pathlib.Path(case_name).name != args.case.name:
        raise CannotRun(f"the log replays {case_name}, not {args.case}")
    if int(case_events) != len(events) or int(case_packets) != len(tx_packets) or int(samples) != len(stimulus.samples):
        raise CannotRun(f"the log's case ({case_events} events, {case_packets} packets, {samples} samples) is not "
                        f"{args.case} ({len(events)}, {len(tx_packets)}, {len(stimulus.samples)})")
    if compared != len(tx_packets):
        report.fail(f"{compared} of {len(tx_packets)} tx packets compared")

    # Stops and restarts of each domain
    worst = {}
    held = {}
    for domain in DOMAINS:
        stops = [event for event in events if event.kind == f"{domain}_stop"]
        with_reset = [stop for stop in stops
                      if any(event.kind == f"{domain}_reset" and within(event, stop) for event in events)]
        stopped = [float(time) for time, name in found["stopped"] if name == domain]
        restarted = [float(time) for time, name, _ in found["restarts"] if name == domain]
        resets = [(int(ack), int(running)) for _, name, ack, running in found["with_reset"] if name == domain]
        plain = [int(ack) for _, name, ack in found["without_reset"] if name == domain]
        held[domain] = sum(finish - start for start, finish in zip(stopped, restarted))
        report.line(f"{domain:5s} stops {len(stopped)} of {len(stops)}, restarts {len(resets) + len(plain)} "
                    f"({len(resets)} with reset, {len(with_reset)} in the case), "
                    f"clock held {held[domain]:.3f} ns in all")
        if len(stopped) != len(stops) or len(restarted) != len(stops) or len(resets) + len(plain) != len(stops):
            report.fail(f"{domain}: {len(stops)} stops in the case, {len(stopped)} stopped, {len(restarted)} "
                        f"restarted and {len(resets) + len(plain)} released in the log")
        if len(resets) != len(with_reset):
            report.fail(f"{domain}: {len(with_reset)} stops hold a reset, {len(resets)} restarts with reset in the log")
        if resets:
            running = max(edge for _, edge in resets)
            worst[domain] = running
            # The acknowledge falls on the first gated edge or later (one edge
            # later on smp_clk), so the edges read from it are upper bounds.
            report.line(f"{domain:5s} restart with reset runs by raw edge {running} at the latest "
                        f"(acknowledge fell on edge {max(ack for ack, _ in resets)}), limit {RESTART_LIMIT}")
            if running > RESTART_LIMIT:
                report.fail(f"{domain}: a restart with reset runs from raw edge {running}, limit {RESTART_LIMIT}")
        if plain:
            report.line(f"{domain:5s} restart without reset resumes by raw edge {max(plain)} at the latest")
            if max(plain) > RESTART_LIMIT:
                report.fail(f"{domain}: a restart resumes at raw edge {max(plain)}, limit {RESTART_LIMIT}")
    figure = [int(value[0]) for value in found["figure"]]
    if worst and figure != [max(worst.values())]:
        report.fail(f"FIGURE restart_cycles {figure} differs from the worst restart of the log, {max(worst.values())}")

    # Length of the run in core cycles
    periods = end_ns / CORE_PERIOD_NS
    running = (end_ns - held["core"]) / CORE_PERIOD_NS
    report.line(f"run   {periods:.0f} core_clk periods from time 0, {running:.0f} with the clock running, "
                f"limit {CYCLE_LIMIT}")
    if periods > CYCLE_LIMIT:
        report.fail(f"the run lasts {periods:.0f} core periods, limit {CYCLE_LIMIT}")

    # Gap records against the words presented before their cause
    done, cleared = completions(stimulus)
    core_resets = [event.time for event in events if event.kind == "core_reset"]
    causes = sorted((event for event in events if event.kind in ("smp_stop", "smp_reset")), key=lambda e: e.time)
    records = [[], []]
    for kind, payload in tx_packets:
        if kind != 0xB:
            continue
        if len(payload) != 2:
            raise CannotRun(f"a gap record has {len(payload)} words, two are expected")
        records[(payload[0] >> 24) & 1].append(((payload[0] >> 28) & 0xF, payload[0] & 0xFFFFFF, payload[1]))
    missing = [0, 0]
    for band, band_records in enumerate(records):
        declared = [record for record in band_records if record[0] != 1]
        if len(declared) != len(causes):
            raise CannotRun(f"{BANDS[band]}: {len(declared)} stop and flush records for {len(causes)} sample stops "
                            "and resets, which cannot be paired")
        pairs = iter(zip(declared, causes))
        for kind, lost, word in band_records:
            if kind not in GAP_KINDS:
                raise CannotRun(f"{BANDS[band]}: gap record of unknown kind {kind}")
            if kind == 1:
                report.line(f"gap   {BANDS[band]} overrun, {lost} words lost, first word after it {word}")
                continue
            _, cause = next(pairs)
            if GAP_KINDS[kind] != {"smp_stop": "stop", "smp_reset": "flush"}[cause.kind]:
                report.fail(f"{BANDS[band]}: {GAP_KINDS[kind]} record at word {word} paired with the "
                            f"{cause.kind} at {cause.time:.3f} ns")
            expected = words_before(done, core_resets, cause.time)
            missing[band] += abs(expected - word)
            report.line(f"gap   {BANDS[band]} {GAP_KINDS[kind]:5s} at word {word} (words presented before it "
                        f"{expected}), {lost} words lost, {cause.kind} at {cause.time:.3f} ns for "
                        f"{cause.duration:.3f} ns ({cause.duration / SMP_PERIOD_NS:.1f} smp_clk periods)")
            if expected != word:
                report.fail(f"{BANDS[band]}: {GAP_KINDS[kind]} record at word {word}, but {expected} words were "
                            "presented before its cause")
    for time, partial in cleared:
        report.line(f"flush the sample reset at {time:.3f} ns cleared {partial} samples of a partial word")
    report.line(f"samples {len(stimulus.samples)} in the case, lost outside declared gaps "
                f"L1 {8 * missing[0]} and L5 {8 * missing[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path, required=True, help="bench log of the restart run")
    parser.add_argument("--case", type=pathlib.Path, default=ROOT / "tests/cases/restart")
    args = parser.parse_args()
    report = Report()
    try:
        report_run(args, report)
    except (CannotRun, OSError, ValueError) as error:
        report.line(f"ERROR {error}")
        report.line("RESULT CANNOT RUN")
        sys.exit(CANNOT_RUN)
    report.line(f"RESULT {'FAIL' if report.failed else 'PASS'}")
    sys.exit(MISSED if report.failed else PASSED)


if __name__ == "__main__":
    main()
