"""Cycle estimate of the block input rate with hashed handles and shard credits.

Commands arrive one per cycle, each for a uniformly random shard. The ingress
holds the oldest command until its shard has a credit, a request reaches the
shard queue two cycles after it leaves the ingress, each shard admits one
command every SERVICE cycles, and a credit is back at the ingress three cycles
after its entry is admitted. Run: python3 model/queue_estimate.py
"""

import random
from collections import deque

SHARDS = 8
QUEUE_DEPTH = 8
TO_QUEUE = 2
CREDIT_RETURN = 3


def input_rate(service, cycles=200_000, seed=1):
    rng = random.Random(seed)
    credits = [QUEUE_DEPTH] * SHARDS
    arriving = deque()
    returning = deque()
    queues = [0] * SHARDS
    next_service = [0] * SHARDS
    head = rng.randrange(SHARDS)
    accepted = 0
    for cycle in range(cycles):
        while returning and returning[0][0] == cycle:
            credits[returning.popleft()[1]] += 1
        while arriving and arriving[0][0] == cycle:
            queues[arriving.popleft()[1]] += 1
        for shard in range(SHARDS):
            if queues[shard] and cycle >= next_service[shard]:
                queues[shard] -= 1
                next_service[shard] = cycle + service
                returning.append((cycle + CREDIT_RETURN, shard))
        if credits[head]:
            credits[head] -= 1
            arriving.append((cycle + TO_QUEUE, head))
            accepted += 1
            head = rng.randrange(SHARDS)
    return accepted / cycles


if __name__ == '__main__':
    for service in (4, 5, 6):
        rate = input_rate(service)
        print(f'service {service} cycles: {rate:.4f} commands per cycle')
