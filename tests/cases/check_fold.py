#!/usr/bin/env python3
"""Case files against release 1.5's: stimulus unchanged, expected files changed in end-word bit 59 alone."""

import argparse
import os
import re
import subprocess
import sys

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(os.path.dirname(CASES_DIR))
RELEASE_1_5 = "42f58c2"

EXP_END_WORD = 2
KIND_END = 1
FLAG_BIT = 59
ENTRY = re.compile(r"[0-9a-fA-F]{17}")


class Unreadable(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", "-C", REPO_DIR, *arguments], capture_output=True)
    if result.returncode:
        raise Unreadable(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def parse(text, name):
    # (line number, comment text or 68-bit entry) for every line
    lines = []
    for number, line in enumerate(text.decode("ascii", errors="replace").splitlines(), 1):
        if line.startswith("//"):
            lines.append((number, line))
        elif ENTRY.fullmatch(line):
            lines.append((number, int(line, 16)))
        else:
            raise Unreadable(f"{name} line {number} unreadable: {line!r}")
    return lines


def entries(lines):
    return sum(isinstance(entry, int) for _, entry in lines)


def is_end_word(entry):
    return isinstance(entry, int) and entry >> 64 == EXP_END_WORD and entry >> 62 & 3 == KIND_END


def bits_of(value):
    return [bit for bit in range(value.bit_length()) if value >> bit & 1]


def compare_expected(old, new, name):
    # returns words compared, end words, flags changed, other differences
    if len(old) != len(new):
        return 0, 0, 0, [f"{name}: {len(new)} lines, release 1.5 has {len(old)}"]
    words = ends = flags = 0
    others = []
    for (number, before), (_, after) in zip(old, new):
        if isinstance(before, str) or isinstance(after, str):
            if before != after:
                others.append(f"{name} line {number}: {before!r} is now {after!r}")
            continue
        words += 1
        ends += is_end_word(after)
        change = before ^ after
        if not change:
            continue
        if change == 1 << FLAG_BIT and is_end_word(before) and is_end_word(after):
            flags += 1
            continue
        others.append(f"{name} line {number}: bits changed {', '.join(map(str, bits_of(change)))}, "
                      f"{before:017x} is now {after:017x}")
    return words, ends, flags, others


def case_names(files):
    return {name[:-len(suffix)] for name in files for suffix in (".stim.hex", ".exp.hex") if name.endswith(suffix)}


def check_folder(folder, commit):
    release_path = "tests/" + os.path.basename(os.path.normpath(folder))
    release_files = [os.path.basename(path) for path in
                     git("ls-tree", "--name-only", f"{commit}:{release_path}").decode().split()]
    released = case_names(release_files)
    current = case_names(os.listdir(folder))
    print(f"{os.path.relpath(folder)} against {commit}:{release_path}")

    failures = 0
    for case in sorted(released | current):
        stimulus_name = f"{case}.stim.hex"
        expected_name = f"{case}.exp.hex"
        try:
            files = {}
            for name in (stimulus_name, expected_name):
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    raise Unreadable(f"{path} missing")
                with open(path, "rb") as data:
                    files[name] = data.read()
            new_stimulus = parse(files[stimulus_name], stimulus_name)
            new_expected = parse(files[expected_name], expected_name)
            if case not in released:
                print(f"  {case:16} new, {entries(new_stimulus)} stimulus and {entries(new_expected)} "
                      f"expected entries, not compared")
                continue

            old_stimulus = git("show", f"{commit}:{release_path}/{stimulus_name}")
            old_expected = parse(git("show", f"{commit}:{release_path}/{expected_name}"), expected_name)
        except Unreadable as error:
            print(f"  {case:16} FAIL {error}")
            failures += 1
            continue

        same = old_stimulus == files[stimulus_name]
        words, ends, flags, others = compare_expected(old_expected, new_expected, expected_name)
        if not same:
            old_lines = old_stimulus.splitlines()
            new_lines = files[stimulus_name].splitlines()
            first = next((k for k, pair in enumerate(zip(old_lines, new_lines)) if pair[0] != pair[1]),
                         min(len(old_lines), len(new_lines)))
            others.insert(0, f"{stimulus_name} differs from release 1.5 from line {first + 1}, "
                             f"{len(new_lines)} lines against {len(old_lines)}")
        state = "FAIL" if others else "ok  "
        print(f"  {case:16} {state} stimulus {'same' if same else 'CHANGED'}, {words} expected words compared, "
              f"{ends} end words, bit 59 changed in {flags}, {len(others)} other differences")
        for line in others:
            print(f"      {line}")
        failures += bool(others)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*",
                        default=[os.path.join(REPO_DIR, "tests", "cases"), os.path.join(REPO_DIR, "tests", "cases_2k")],
                        help="case folders; each is compared with tests/NAME of the commit, NAME being the folder's own name")
    parser.add_argument("--commit", default=RELEASE_1_5, help=f"release 1.5's commit (default {RELEASE_1_5})")
    arguments = parser.parse_args()

    failures = 0
    for folder in arguments.folders:
        try:
            failures += check_folder(folder, arguments.commit)
        except (Unreadable, OSError) as error:
            print(f"{folder}: FAIL {error}")
            failures += 1
    print(f"{'FOLD CASES FAIL' if failures else 'FOLD CASES PASS'}, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
