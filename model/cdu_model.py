"""Transaction-level reference model of the conflict detection unit.

Every request, commit and register access is applied completely before the
next one, and the abort walker runs until it is idle after each of them. The
only way to keep it busy is hold_reports(), which stands for the task unit
holding task_report_ready at 0: the walker then finishes the probes of the one
task it has taken and waits with its report.
"""

from collections import deque

READ = 0
WRITE = 1
BEGIN = 2
NSREAD = 3
NSWRITE = 4

GRANTED = 0
GRANTED_ABORTED = 1
CAPACITY = 2
CAPACITY_ABORTED = 3
ABORTING = 4
LOG_OVERFLOW = 5
CHILD_LIST_FULL = 6
ERROR = 7

REPORT_ABORT = 1
REPORT_COMMIT = 2

HASH_CTRL = 0
STATUS = 1
ABORT_COUNT = 2
COMMIT_COUNT = 3
CONFLICT_COUNT = 4

TASKS = 256
SETS = 256
WAYS = 2
SLOTS = 3
LOG_LINES = 8
CHILDREN = 8
LINE_MASK = (1 << 37) - 1
TIMESTAMP_MASK = 0xFFFFFFFF
HASH_MASK = 0x1FFF

FREE = "free"
RUNNING = "running"
BEING_ABORTED = "aborting"
COMMITTING = "committing"


def bank_of(line, hash_ctrl=0):
    bank = line & 3
    for k in range(13):
        if (hash_ctrl >> k) & 1:
            bank ^= (line >> (10 + 2 * k)) & 3
    return bank


def set_of(line):
    return (line >> 2) & 0xFF


class Entry:
    def __init__(self, task, timestamp, write):
        self.task = task
        self.timestamp = timestamp
        self.write = write

    def __repr__(self):
        kind = "W" if self.write else "R"
        return f"{kind}{self.task}@{self.timestamp}"


class LineRecord:
    def __init__(self, line):
        self.line = line
        self.slots = [None] * SLOTS

    def entries(self):
        return [entry for entry in self.slots if entry is not None]

    def entry_of(self, task):
        for entry in self.slots:
            if entry is not None and entry.task == task:
                return entry
        return None

    def free_slot(self):
        for index, entry in enumerate(self.slots):
            if entry is None:
                return index
        return None

    def remove(self, task):
        for index, entry in enumerate(self.slots):
            if entry is not None and entry.task == task:
                self.slots[index] = None
                return entry
        return None


class Task:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = FREE
        self.timestamp = 0
        self.parent = None
        self.pending = False
        self.log = []
        self.children = []


class CduModel:
    def __init__(self):
        self.reset()

    # reset of the clk domain

    def reset(self):
        self.hash_ctrl = 0
        self.tasks = [Task() for _ in range(TASKS)]
        self.records = {}
        self.pending = []
        self.walking = None
        self.commits = deque()
        self.held = False
        self.reports = []
        self.abort_count = 0
        self.commit_count = 0
        self.conflict_count = 0
        self.notes = []

    # records

    def bank(self, line):
        return bank_of(line, self.hash_ctrl)

    def ways(self, line):
        key = (self.bank(line), set_of(line))
        if key not in self.records:
            self.records[key] = [None] * WAYS
        return self.records[key]

    def find(self, line):
        for record in self.ways(line):
            if record is not None and record.line == line:
                return record
        return None

    def drop_if_empty(self, record):
        if record is not None and not record.entries():
            ways = self.ways(record.line)
            ways[ways.index(record)] = None

    def entries_of(self, line):
        record = self.find(line)
        return [] if record is None else record.entries()

    def task_lines(self, task):
        lines = []
        for (bank, index), ways in self.records.items():
            for record in ways:
                if record is not None and record.entry_of(task) is not None:
                    lines.append(record.line)
        return sorted(lines)

    # aborts

    def is_running(self, task):
        return self.tasks[task].state == RUNNING

    def send_to_walker(self, task):
        state = self.tasks[task]
        if state.state != RUNNING:
            return False
        if not state.pending:
            state.pending = True
            self.pending.append(task)
        return True

    def probe(self, task, timestamp, line, rollback):
        record = self.find(line)
        if record is None:
            return
        entry = record.remove(task)
        if rollback and (entry is None or entry.write):
            for other in record.entries():
                if other.timestamp >= timestamp:
                    self.send_to_walker(other.task)
        self.drop_if_empty(record)

    def walk_abort(self, victim):
        state = self.tasks[victim]
        state.pending = False
        state.state = BEING_ABORTED
        for line in state.log:
            self.probe(victim, state.timestamp, line, True)
        for child in state.children:
            child_state = self.tasks[child]
            if child_state.state == RUNNING and child_state.parent == victim:
                self.send_to_walker(child)
        self.walking = (REPORT_ABORT, victim)

    def walk_commit(self, task):
        state = self.tasks[task]
        state.state = COMMITTING
        for line in state.log:
            self.probe(task, state.timestamp, line, False)
        self.walking = (REPORT_COMMIT, task)

    def send_report(self):
        kind, task = self.walking
        self.walking = None
        self.tasks[task].clear()
        self.reports.append((kind, task))
        if kind == REPORT_ABORT:
            self.abort_count = (self.abort_count + 1) & 0xFFFFFFFF
        else:
            self.commit_count = (self.commit_count + 1) & 0xFFFFFFFF

    def advance(self):
        while True:
            if self.walking is not None:
                if self.held:
                    return
                self.send_report()
                continue
            if self.pending:
                if self.held and len(self.pending) > 1:
                    self.notes.append("walker order among pending tasks decides the outcome")
                victim = self.pending.pop(0)
                self.walk_abort(victim)
                continue
            if self.commits:
                task = self.commits.popleft()
                state = self.tasks[task]
                if state.state == RUNNING and not state.pending:
                    self.walk_commit(task)
                continue
            return

    def walker_busy(self):
        return bool(self.pending or self.walking is not None or self.commits)

    def live_tasks(self):
        return sum(1 for state in self.tasks if state.state != FREE)

    # task unit side

    def hold_reports(self, held):
        self.held = held
        self.advance()

    def commit(self, task):
        self.commits.append(task)
        self.advance()

    def take_reports(self):
        reports = self.reports
        self.reports = []
        return reports

    # core ports

    def request(self, op, task, timestamp, line):
        timestamp &= TIMESTAMP_MASK
        line &= LINE_MASK
        if op == BEGIN:
            verdict = self.begin(task, timestamp, line)
        elif op in (READ, WRITE, NSREAD, NSWRITE):
            verdict = self.access(op, task, timestamp, line)
        else:
            verdict = (ERROR, 0)
        if verdict[0] in (GRANTED_ABORTED, CAPACITY_ABORTED):
            self.conflict_count = (self.conflict_count + 1) & 0xFFFFFFFF
        self.advance()
        return verdict

    def begin(self, task, timestamp, line):
        state = self.tasks[task]
        has_parent = (line >> 8) & 1
        parent = line & 0xFF
        if state.state != FREE:
            return (ERROR, 0)
        if has_parent:
            parent_state = self.tasks[parent]
            if parent_state.state in (FREE, COMMITTING):
                return (ERROR, 0)
            if parent_state.state == BEING_ABORTED:
                if len(parent_state.children) >= CHILDREN:
                    self.notes.append("begin under an aborting parent with a full child list")
                self.start(task, timestamp, parent)
                self.send_to_walker(task)
                return (ABORTING, parent)
            if len(parent_state.children) >= CHILDREN:
                return (CHILD_LIST_FULL, parent)
            self.start(task, timestamp, parent)
            parent_state.children.append(task)
            return (GRANTED, 0)
        self.start(task, timestamp, None)
        return (GRANTED, 0)

    def start(self, task, timestamp, parent):
        state = self.tasks[task]
        state.clear()
        state.state = RUNNING
        state.timestamp = timestamp
        state.parent = parent

    def access(self, op, task, timestamp, line):
        state = self.tasks[task]
        if state.state in (FREE, COMMITTING):
            return (ERROR, 0)
        if state.state == BEING_ABORTED:
            return (ABORTING, task)

        write = op in (WRITE, NSWRITE)
        record = self.find(line)
        victims = set()

        # conflicts; every conflicting task is named, only running ones are aborted
        if record is not None:
            for entry in record.entries():
                if entry.task == task or entry.timestamp <= timestamp:
                    continue
                if entry.write or write:
                    victims.add(entry.task)

        if op in (NSREAD, NSWRITE):
            return self.finish(victims, True)

        # merge
        if record is not None:
            own = record.entry_of(task)
            if own is not None:
                own.write = own.write or write
                return self.finish(victims, True)

            # new entry
            slot = record.free_slot()
            if slot is not None:
                record.slots[slot] = Entry(task, timestamp, write)
                return self.first_touch(task, timestamp, line, victims)
            latest = max(entry.timestamp for entry in record.entries())
            latest_tasks = [entry.task for entry in record.entries() if entry.timestamp == latest]
            if latest > timestamp:
                if len(latest_tasks) > 1:
                    self.notes.append("two entries share the latest timestamp")
                victims.update(latest_tasks)
            return self.finish(victims, False)

        # new line
        ways = self.ways(line)
        for index in range(WAYS):
            if ways[index] is None:
                record = LineRecord(line)
                record.slots[0] = Entry(task, timestamp, write)
                ways[index] = record
                return self.first_touch(task, timestamp, line, victims)
        for index in range(WAYS):
            entries = ways[index].entries()
            if all(entry.timestamp > timestamp for entry in entries):
                victims.update(entry.task for entry in entries)
                break
        return self.finish(victims, False)

    def first_touch(self, task, timestamp, line, victims):
        state = self.tasks[task]
        if len(state.log) < LOG_LINES:
            state.log.append(line)
            return self.finish(victims, True)
        for victim in victims:
            self.send_to_walker(victim)
        self.send_to_walker(task)
        self.probe(task, timestamp, line, True)
        return (LOG_OVERFLOW, task)

    def finish(self, victims, granted):
        for victim in victims:
            self.send_to_walker(victim)
        other = min(victims) if victims else 0
        if granted:
            return (GRANTED_ABORTED, other) if victims else (GRANTED, 0)
        return (CAPACITY_ABORTED, other) if victims else (CAPACITY, 0)

    # register port

    def reg_read(self, address):
        if address == HASH_CTRL:
            return (self.hash_ctrl, 0)
        if address == STATUS:
            value = self.live_tasks() | (int(self.walker_busy()) << 9) | (1 << 10)
            return (value, 0)
        if address == ABORT_COUNT:
            return (self.abort_count, 0)
        if address == COMMIT_COUNT:
            return (self.commit_count, 0)
        if address == CONFLICT_COUNT:
            return (self.conflict_count, 0)
        return (0, 1)

    def reg_write(self, address, data):
        if address != HASH_CTRL:
            return (0, 1)
        if self.live_tasks() or self.walker_busy():
            return (0, 1)
        self.hash_ctrl = data & HASH_MASK
        return (0, 0)


def request_word(op, tag, task, timestamp, line):
    return (op << 81) | (tag << 77) | (task << 69) | ((timestamp & TIMESTAMP_MASK) << 37) | (line & LINE_MASK)


def verdict_word(tag, status, other):
    return (tag << 12) | (status << 8) | other


def report_word(kind, task):
    return (kind << 14) | task
