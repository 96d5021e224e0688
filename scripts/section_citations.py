#!/usr/bin/env python3
# ============================================================================
# section_citations.py : citations of specification and integration sections
# ============================================================================

import os
import re
import subprocess
import sys

DOCUMENTS = {
    "specification": "doc/specification.rst",
    "integration notes": "doc/integration.rst",
}

# A bare "section N" in these files cites the named document. The design
# review says so in its opening, and the other two cite themselves.
BARE_OWNER = {
    "doc/specification.rst": "specification",
    "doc/integration.rst": "integration notes",
    "doc/design_review.rst": "specification",
}

TEXT_SUFFIXES = (".rst", ".md", ".v", ".sv", ".sdc", ".tcl", ".py", ".sh",
                 ".toml", ".mk", ".json", ".txt", ".ys", ".sby")

NUMBER = r"\d+(?:\.\d+)*"
NUMBERS = NUMBER + r"(?:(?:\s*,\s*|\s+and\s+|\s+or\s+|\s+to\s+)" + NUMBER + r")*"
SPEC_NAME = r"(?:(?:Balkhash-TMU\s+)?block\s+specification|specification|`doc/specification\.rst`)"
NOTES_NAME = r"(?:(?:Balkhash-TMU\s+)?integration\s+notes|`doc/integration\.rst`)"

NAMED_BEFORE = re.compile(
    r"(?P<doc>" + SPEC_NAME + "|" + NOTES_NAME + r")(?:'s)?,?\s+(?:sections?\s+)?(?P<numbers>" + NUMBERS + r")\b",
    re.I)
NAMED_AFTER = re.compile(
    r"\bsections?\s+(?P<numbers>" + NUMBERS + r")\s+of\s+(?:the\s+|its\s+)?(?P<doc>" + SPEC_NAME + "|" + NOTES_NAME + r")",
    re.I)
BARE = re.compile(r"\b(?P<word>[Ss]ections?)\s+(?P<numbers>" + NUMBERS + r")\b")
PARENTHESIS = re.compile(r"\((?P<numbers>1?\d\.\d{1,2})\)")

# A bare citation right after another document's name or title belongs to
# that document: the interface, a quoted record title, or a record.
OTHER_DOCUMENT = re.compile(
    r"(interface,?|\",?|record,?|record's|release \d\.\d,?|requirements,?|its|"
    r"specification,?|notes,?|specification's|of the)\s*$", re.I)
OTHER_AFTER = re.compile(r"^\s+of\s+(?:the\s+|its\s+)?(?!" + SPEC_NAME + "|" + NOTES_NAME + r")\S", re.I)

HEADING = re.compile(r"^(\d+(?:\.\d+)*) (\S.*)$")


def fail(message):
    print("section_citations: " + message)
    sys.exit(2)


def document_key(name):
    name = name.lower()
    if "integration" in name:
        return "integration notes"
    return "specification"


def headings(root, path):
    full = os.path.join(root, path)
    if not os.path.isfile(full):
        fail("%s: missing" % path)
    lines = open(full, encoding="utf-8").read().split("\n")
    found = {}
    for index, line in enumerate(lines[:-1]):
        match = HEADING.match(line)
        underline = lines[index + 1]
        if match and underline and set(underline) <= set("=-") and len(underline) >= len(line):
            if match.group(1) in found:
                fail("%s:%d: section %s heads twice" % (path, index + 1, match.group(1)))
            found[match.group(1)] = match.group(2).strip()
    if not found:
        fail("%s: no numbered heading read" % path)
    return found


def expand(numbers):
    parts = re.split(r"(\s*,\s*|\s+and\s+|\s+or\s+|\s+to\s+)", numbers)
    values = parts[0::2]
    joins = [join.strip() for join in parts[1::2]]
    result = [values[0]]
    for join, value in zip(joins, values[1:]):
        if join == "to" and "." not in value and "." not in result[-1]:
            result.extend(str(n) for n in range(int(result[-1]) + 1, int(value) + 1))
        else:
            result.append(value)
    return result


def tracked_files(root):
    try:
        listing = subprocess.run(["git", "-C", root, "ls-files"], capture_output=True,
                                 text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        listing = []
        for folder, _, names in os.walk(root):
            if "/.git" in folder or "/build" in folder:
                continue
            listing += [os.path.relpath(os.path.join(folder, name), root) for name in names]
    return sorted(path for path in listing
                  if path and (path.endswith(TEXT_SUFFIXES) or os.path.basename(path) == "Makefile"))


def citations(path, text):
    spans = []
    for pattern in (NAMED_BEFORE, NAMED_AFTER):
        for match in pattern.finditer(text):
            spans.append((match.start("numbers"), match.end("numbers"),
                          document_key(match.group("doc")), match.group("numbers")))
    owner = BARE_OWNER.get(path)
    if owner:
        taken = [(start, end) for start, end, _, _ in spans]
        for pattern in (BARE, PARENTHESIS):
            for match in pattern.finditer(text):
                start, end = match.start("numbers"), match.end("numbers")
                if any(s <= start < e for s, e in taken):
                    continue
                before = re.sub(r"\s+", " ", text[max(0, match.start() - 40):match.start()])
                if pattern is BARE and OTHER_DOCUMENT.search(before):
                    continue
                if pattern is BARE and OTHER_AFTER.match(text[end:end + 60]):
                    continue
                spans.append((start, end, owner, match.group("numbers")))
    for start, _, document, numbers in sorted(spans):
        line = text.count("\n", 0, start) + 1
        for number in expand(numbers):
            yield line, document, number


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    sections = {key: headings(root, path) for key, path in DOCUMENTS.items()}
    missing = 0
    count = 0
    for path in tracked_files(root):
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            continue
        try:
            text = open(full, encoding="utf-8").read()
        except UnicodeDecodeError:
            continue
        for line, document, number in citations(path, text):
            count += 1
            heading = sections[document].get(number)
            if heading is None:
                missing += 1
                print("%s:%d: %s section %s: no such section" % (path, line, document, number))
            else:
                print("%s:%d: %s section %s: %s" % (path, line, document, number, heading))
    print("section_citations: %d citations, %d of them to a missing section" % (count, missing))
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
