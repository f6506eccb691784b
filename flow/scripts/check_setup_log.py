import fnmatch
import os
import re
import sys

log_path = sys.argv[1]
exempt = os.environ.get("SETUP_CHECK_EXEMPT", "").split()

try:
    lines = open(log_path).read().splitlines()
except OSError as error:
    print(f"check_setup_log: {error}")
    sys.exit(2)

if "constraint check done" not in lines:
    print(f"check_setup_log: {log_path} holds no finished constraint check")
    sys.exit(2)

problems = []
index = 0
while index < len(lines):
    line = lines[index]
    index += 1
    if re.search(r" not found\.|no valid objects|with no clock|no clock|multiple clocks|combinational loop", line):
        problems.append(line)
    elif re.search(r"unconstrained endpoint", line):
        while index < len(lines) and lines[index].startswith("  "):
            endpoint = lines[index].strip()
            index += 1
            if not any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in exempt):
                problems.append(f"unconstrained endpoint {endpoint}")

for problem in problems:
    print(problem)
print(f"check_setup_log: {len(problems)} problems in {log_path}")
sys.exit(1 if problems else 0)
