import random
import unittest

from hqs_model import (AGE_PERIOD, Buckets, Calendar, Dispatcher, GrantPort, Profile, Slice, charge, charge_value,
                       deficit_charge, head_charge, increment_for_rate, message, release_due, stored_charge,
                       wire_length, wrr_sequence)


class HeadCharge(unittest.TestCase):

    def test_small_charges_are_exact(self):
        for cycles in range(512):
            self.assertEqual(charge_value(*stored_charge(cycles)), cycles)

    def test_rounding_is_up_and_bounded(self):
        rng = random.Random(1)
        for _ in range(20000):
            cycles = rng.randrange(512, 511 << 15)
            mantissa, exponent = stored_charge(cycles)
            self.assertLess(mantissa, 512)
            self.assertGreaterEqual(charge_value(mantissa, exponent), cycles)
            self.assertLess(charge_value(mantissa, exponent) - cycles, 1 << exponent)
            if exponent:
                self.assertGreaterEqual(-(-cycles >> (exponent - 1)), 512)

    def test_saturated_charge(self):
        self.assertEqual(stored_charge(511 << 15 | 1), (511, 15))

    def test_ten_megabit_packet(self):
        profile = Profile(increment=increment_for_rate(10e6))
        wire, mantissa, exponent = head_charge(1538, profile)
        self.assertEqual(wire, 1538)
        self.assertEqual((mantissa, exponent), (269, 12))
        self.assertGreaterEqual(charge_value(mantissa, exponent) / charge(wire, profile), 1.0)
        self.assertLess(charge_value(mantissa, exponent) / charge(wire, profile), 1.004)

    def test_atm_cell_tax(self):
        profile = Profile(overhead=10, atm=True)
        self.assertEqual(wire_length(38, profile), 53)
        self.assertEqual(wire_length(39, profile), 106)
        self.assertEqual(wire_length(2047, profile), 2047)

    def test_profile_word(self):
        profile = Profile(increment=0x12345, peak_shift=2, tau_exp=9, overhead=17, atm=True)
        self.assertEqual(Profile.from_word(profile.word()), profile)


class Deficit(unittest.TestCase):

    def test_debt_is_kept(self):
        self.assertEqual(deficit_charge([0, 0, 0, 0], 0, 1500, [32, 16, 16, 16]), [-62, 16, 16, 16])
        self.assertEqual(deficit_charge([-120, 0, 0, 0], 0, 2047, [0, 0, 0, 0]), [-128, 0, 0, 0])
        self.assertEqual(deficit_charge([100, 120, 0, 0], 0, 1600, [127, 127, 0, 0]), [0, 120, 0, 0])
        self.assertEqual(deficit_charge([100, 120, 0, 0], 0, 1616, [127, 127, 0, 0]), [126, 127, 0, 0])

    def test_shares_follow_quanta(self):
        quanta = [32, 64, 96, 127]
        order = wrr_sequence([[500] * 400] * 4, Profile(), quanta)
        counts = [order[:800].count(q) for q in range(4)]
        for q in range(4):
            self.assertAlmostEqual(counts[q] / 800, quanta[q] / sum(quanta), delta=0.01)

    def test_priority_first(self):
        order = wrr_sequence([[100] * 5, [100] * 5, [100] * 5, [100] * 5], Profile(), [16] * 4, priority_mask=0b0100)
        self.assertEqual(order[:5], [2] * 5)


class Shaper(unittest.TestCase):

    def test_rate_is_never_exceeded(self):
        profile = Profile(increment=1024)
        buckets = Buckets()
        granted, eligible = buckets.decide(100, 2000, profile)
        self.assertTrue(granted)
        self.assertEqual(eligible, 2100)
        self.assertFalse(buckets.decide(2099, 2000, profile)[0])
        self.assertTrue(buckets.decide(2100, 2000, profile)[0])

    def test_debt_kept_at_age_two(self):
        profile = Profile(increment=1, tau_exp=0)
        buckets = Buckets(tat_s=1000 + (3 << 20), tat_p=0, age=2)
        self.assertFalse(buckets.decide(1000, 1, profile)[0])

    def test_debt_dropped_at_age_three(self):
        buckets = Buckets(tat_s=(1000 + (3 << 20)) & 0xFFFFFF, tat_p=0, age=3)
        self.assertTrue(buckets.decide(1000, 1, Profile(increment=1))[0])

    def test_stale_time_replaced_at_age_two(self):
        buckets = Buckets(tat_s=(5000 + (3 << 22)) & 0xFFFFFF, tat_p=0, age=2)
        self.assertTrue(buckets.decide(5000, 1, Profile(increment=1))[0])

    def test_saturated_debt(self):
        buckets = Buckets()
        buckets.decide(0, 1 << 23, Profile(increment=0xFFFFF))
        self.assertEqual(buckets.tat_s, (1 << 23) - 1)


class CalendarTiming(unittest.TestCase):

    def test_release_never_early_and_at_most_one_period_late(self):
        rng = random.Random(2)
        for _ in range(20000):
            period = 1 << rng.randrange(3, 16)
            next_due = rng.randrange(0, 1 << 20) * period
            eligible = next_due + rng.randrange(-period, 64 * 15 * period + 63 * period)
            due = release_due(eligible, next_due, period)
            self.assertGreaterEqual(due, eligible)
            self.assertLess(due, max(eligible, next_due) + period)

    def test_past_the_horizon_released_early(self):
        self.assertLess(release_due(8 * 2000, 0, 8), 8 * 2000)

    def test_insertion_into_the_slot_just_read(self):
        calendar = Calendar(3)
        for _ in range(5):
            calendar.service()
        slot, distance = calendar.insert(7, calendar.due() + 63 * 8)
        self.assertEqual(slot, 4)
        released_at = None
        for service in range(200):
            if 7 in calendar.service():
                released_at = service
                break
        self.assertEqual(released_at, 63)


class SliceFrames(unittest.TestCase):

    def test_one_group_issues_every_frame(self):
        model = Slice()
        for subscriber in range(8):
            for queue in range(4):
                model.enqueue(subscriber, queue, 64)
        grants = []
        for _ in range(40):
            for grant in model.frame():
                grants.append(grant)
                model.grant_credits += 1
        self.assertEqual(len(grants), 32)

    def test_high_priority_first(self):
        model = Slice()
        model.configure_subscriber(9, 0, 0b0001)
        model.enqueue(3, 0, 64)
        model.enqueue(9, 0, 64)
        model.grant_credits = 0
        model.frame()
        model.frame()
        model.grant_credits = 4
        grants = []
        for _ in range(6):
            for grant in model.frame():
                grants.append(grant[1])
                model.grant_credits += 1
        self.assertEqual(grants, [9, 3])

    def test_force_stops_a_class_with_its_input_low(self):
        model = Slice()
        model.xoff_force = 0b0010
        for queue in range(4):
            model.enqueue(5, queue, 64)
        queues = []
        for _ in range(12):
            for grant in model.frame():
                queues.append(grant[2])
                model.grant_credits += 1
        self.assertEqual(sorted(queues), [0, 2, 3])
        model.xoff_force = 0
        for _ in range(4):
            for grant in model.frame():
                queues.append(grant[2])
                model.grant_credits += 1
        self.assertEqual(queues[-1], 1)

    def test_force_cleared_with_input_high_stays_stopped(self):
        model = Slice()
        model.xoff = 0b0001
        model.xoff_force = 0b0001
        model.enqueue(2, 0, 64)
        model.xoff_force = 0
        self.assertEqual(sum(len(model.frame()) for _ in range(8)), 0)
        model.xoff = 0
        self.assertEqual(sum(len(model.frame()) for _ in range(8)), 1)

    def test_node_credits_full_after_reset(self):
        model = Slice()
        model.port.rate = 0
        for shaper in model.group:
            shaper.rate = 0
        for subscriber in range(4):
            for queue in range(4):
                model.enqueue(subscriber, queue, 500)
        grants = []
        for _ in range(60):
            for grant in model.frame():
                grants.append(grant)
                model.grant_credits += 1
        # 2,048 bytes of credit, and a grant is taken while the credit is not negative
        self.assertEqual(len(grants), 5)
        self.assertEqual(model.port.credit, (0x800 - 5 * 500) * 256)

    def test_decision_uses_now_of_its_first_cycle(self):
        model = Slice()
        model.profiles[1] = Profile(increment=256)
        model.configure_subscriber(5, 1, 0)
        model.enqueue(5, 0, 100)
        grants = []
        for _ in range(4):
            grants += model.frame()
        decided_at = grants[0][0]
        self.assertEqual(decided_at % 3, 0)
        self.assertEqual(model.subs[5].buckets.tat_s, decided_at + 100)

    def test_merged_write_charges_group_and_port_only(self):
        model = Slice()
        model.port.rate = 0
        model.group[0].rate = 0
        model.profiles[1] = Profile(increment=256 * 50)
        model.configure_subscriber(5, 1, 0)
        model.enqueue(5, 0, 400)
        model.enqueue(5, 1, 400)
        model.frame()
        model.write_subscriber(5, 1, 0b0010)
        grants = model.frame()
        self.assertEqual(len(grants), 1)
        self.assertEqual(model.subs[5].buckets.tat_s, grants[0][0])
        self.assertEqual(model.subs[5].buckets.tat_p, grants[0][0])
        self.assertTrue(model.subs[5].eligible)
        self.assertEqual(model.port.credit, (0x800 - 400) * 256)
        self.assertEqual(model.group[0].credit, (0x800 - 400) * 256)
        self.assertEqual(model.subs[5].priority_mask, 0b0010)
        # no bucket charge, so the second queue goes at once
        grants = model.frame()
        self.assertEqual(len(grants), 1)

    def test_unmerged_write_restarts_the_buckets(self):
        model = Slice()
        model.profiles[1] = Profile(increment=256 * 50)
        model.configure_subscriber(5, 1, 0)
        model.enqueue(5, 0, 400)
        model.frame()
        model.frame()
        self.assertFalse(model.subs[5].eligible)
        model.write_subscriber(9, 1, 0)
        model.frame()
        self.assertEqual(model.subs[9].buckets.tat_s, model.now - 3)

    def test_credits_stop_the_port(self):
        model = Slice()
        for queue in range(4):
            model.enqueue(0, queue, 64)
            model.enqueue(1, queue, 64)
        decided = sum(len(model.frame()) for _ in range(20))
        self.assertEqual(decided, 4)


class TopPorts(unittest.TestCase):

    def test_grant_buffer_holds_four(self):
        port = GrantPort()
        for grant in range(4):
            port.push(grant)
        with self.assertRaises(AssertionError):
            port.push(4)
        self.assertEqual(port.pop(True), 0)

    def test_full_slice_does_not_block_others(self):
        dispatcher = Dispatcher(buffer_depth=4, fifo_depth=1)
        dispatcher.accept(0, message(0, 1, 0, 64))
        dispatcher.accept(0, message(0, 2, 0, 64))
        dispatcher.accept(0, message(5, 3, 0, 64))
        dispatcher.cycle()
        self.assertIsNotNone(dispatcher.take(5))
        self.assertIsNotNone(dispatcher.take(0))
        self.assertIsNone(dispatcher.take(0))


if __name__ == "__main__":
    unittest.main()
