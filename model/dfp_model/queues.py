# ----------------------------------------------------------------------------
# queues.py : per-lane bank queues with round-robin issue
# ----------------------------------------------------------------------------

from collections import deque

QUEUE_DEPTH = 4


class BankQueues:

    def __init__(self, num_banks=4, lanes=4, depth=QUEUE_DEPTH):
        self.num_banks = num_banks
        self.lanes = lanes
        self.depth = depth
        self.queues = [[deque() for _ in range(lanes)] for _ in range(num_banks)]
        self.last_issued = [lanes - 1] * num_banks

    def empty(self):
        return not any(queue for bank in self.queues for queue in bank)

    def step(self, arrivals):
        """One cycle. Arrivals are (lane, bank, item). Returns (issued items, drops per bank)."""
        drops = [0] * self.num_banks
        appended = []
        for lane, bank, item in arrivals:
            if len(self.queues[bank][lane]) >= self.depth:
                drops[bank] += 1
            else:
                appended.append((lane, bank, item))

        # issue from the state at the start of the cycle
        issued = []
        for bank in range(self.num_banks):
            for step in range(1, self.lanes + 1):
                lane = (self.last_issued[bank] + step) % self.lanes
                if self.queues[bank][lane]:
                    issued.append(self.queues[bank][lane].popleft())
                    self.last_issued[bank] = lane
                    break

        # append at the end of the cycle
        for lane, bank, item in appended:
            self.queues[bank][lane].append(item)
        return issued, drops
