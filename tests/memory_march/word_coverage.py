#!/usr/bin/env python3
# Word coverage of a memory test

import argparse
import re
import sys

LINE = re.compile(r"^WORD-COVERAGE (\S+) words (\d+) written (\d+) read (\d+) fewest writes (\d+) fewest reads (\d+)\s*$")


def fail(message):
    print(f"MEMORY-MARCH FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log with a WORD-COVERAGE line for each memory")
    parser.add_argument("--memories", type=int, required=True, help="memories that the test must walk")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error}")

    # Read one line for each memory model
    memories = {}
    for line in lines:
        if line.startswith("WORD-COVERAGE"):
            match = LINE.match(line)
            if not match:
                fail(f"cannot read the line '{line}'")
            # Name the macro, not the model inside it
            path = match.group(1).rsplit(".", 2)[0]
            if path in memories:
                fail(f"{path} is reported twice")
            memories[path] = [int(value) for value in match.groups()[1:]]
    if len(memories) != arguments.memories:
        fail(f"{len(memories)} memories reported in {arguments.log}, not {arguments.memories}")

    # Every word of every memory written and read
    short = []
    for path, (words, written, read, fewest_writes, fewest_reads) in sorted(memories.items()):
        print(f"  {path}: {written} of {words} words written and {read} read, each word written at least"
              f" {fewest_writes} times and read at least {fewest_reads} times")
        if written != words or read != words:
            short.append(f"{path} has {written} of {words} words written and {read} read")
    words = sum(values[0] for values in memories.values())
    print(f"FIGURE march_memories {len(memories)}")
    print(f"FIGURE march_words {words}")
    if short:
        fail(f"{len(short)} memories not walked over every word, the first: {short[0]}")
    print(f"MEMORY-MARCH PASS {len(memories)} memories, every one of their {words} words written at least"
          f" {min(values[3] for values in memories.values())} times and read at least"
          f" {min(values[4] for values in memories.values())} times")


if __name__ == "__main__":
    main()
