import random
import unittest

from model import band
from model import codes


# About 11.6 chips a job, near the fastest rate that the window allows
FAST_RATE = 0x2E8B_A2E8


def ca_channel(code_rate=FAST_RATE, integration_length=1023, carrier_rate=0):
    """A GPS C/A channel of satellite 1 at chip 0, and its accumulator word."""
    start = codes.start_state(codes.CA, 1)
    nco = {
        'carrier_phase': 0,
        'carrier_rate': carrier_rate,
        'code_fraction': 0,
        'code_rate': code_rate,
        'chip_index': 0,
        'state': start,
        'start_state': start,
        'code_length': 1023,
        'config': codes.CA,
        'previous_chip': codes.chips(codes.CA, 1, 1022, 1)[0],
    }
    acc = band.unpack_word(band.ACC, band.pack_word(band.ACC, {'integration_length': integration_length}))
    return nco, acc


def quiet_samples(chunks):
    count = chunks * band.CHUNK_SAMPLES
    return [1] * count, [0] * count


class RecordFormat(unittest.TestCase):

    def test_round_trip(self):
        generator = random.Random(7)
        for _ in range(200):
            fields = {}
            for name, (_, width, is_signed) in band.RECORD_FIELDS.items():
                if is_signed:
                    fields[name] = generator.randrange(-(1 << (width - 1)), 1 << (width - 1))
                else:
                    fields[name] = generator.randrange(1 << width)
            record = band.pack_record(fields)
            self.assertLess(record, 1 << 256)
            self.assertEqual(band.unpack_record(record), fields)

    def test_beats_low_first(self):
        record = band.pack_record({'early_i': 5, 'epoch_count': 0xABCD})
        beats = band.record_beats(record)
        self.assertEqual(beats[0], 5)
        self.assertEqual(beats[3] >> 48, 0xABCD)

    def test_field_addresses(self):
        self.assertEqual(band.field_address(0, band.NCO, 0), 0x1000)
        self.assertEqual(band.field_address(1, band.ACC, 9), 0x1000 + 0x40 + 0x20 + 18)
        self.assertEqual(band.decode_field_address(0x1000 + 0x40 * 47 + 0x20 + 16), (47, band.ACC, 8))
        self.assertIsNone(band.decode_field_address(0x1000 + 0x40 * 48))
        self.assertIsNone(band.decode_field_address(0x1000 + 20))

    def test_ring_writes_commit_on_high_half(self):
        nco, acc = ca_channel()
        writes = band.channel_ring_writes(3, nco, acc)
        self.assertEqual(len(writes), 40)
        self.assertEqual(writes[6], (band.field_address(3, band.NCO, 3), 0xA2E8))
        self.assertEqual(writes[7], (band.field_address(3, band.NCO, 3) + 1, 0x2E8B))


class DumpRule(unittest.TestCase):

    def test_reaches(self):
        self.assertEqual(band.dump_step(1020, 1023, 3), (0, True))

    def test_passes(self):
        self.assertEqual(band.dump_step(1020, 1023, 5), (2, True))

    def test_below(self):
        self.assertEqual(band.dump_step(1000, 1023, 12), (1012, False))

    def test_lowered_length_still_dumps(self):
        self.assertEqual(band.dump_step(900, 500, 2), (402, True))
        self.assertEqual(band.dump_step(900, 300, 2), (0, True))

    def test_code_phase_saturates(self):
        self.assertEqual(band.record_code_phase(3, 0x8000_0000), (3 << 16) + 0x8000)
        self.assertEqual(band.record_code_phase(200, 0), (1 << 23) - 1)


class JobUpdate(unittest.TestCase):

    def test_integration_count_and_state(self):
        nco, acc = ca_channel()
        acc['integration_count'] = 10
        samples_i, samples_q = quiet_samples(1)
        advance = (nco['code_rate'] << 6) >> 32
        record = band.run_job(nco, acc, samples_i, samples_q, 1, 0, None)
        self.assertIsNone(record)
        self.assertEqual(acc['integration_count'], 10 + advance)
        self.assertEqual(nco['chip_index'], advance)
        self.assertEqual(nco['code_fraction'], (FAST_RATE << 6) & band.MASK32)
        self.assertEqual(nco['state'], codes.seek(codes.CA, nco['start_state'], 1023, advance))
        chips = codes.chips(codes.CA, 1, 0, advance)
        self.assertEqual(nco['previous_chip'], chips[-1])

    def test_chip_index_wraps(self):
        nco, acc = ca_channel()
        start = nco['start_state']
        nco['chip_index'] = 1020
        nco['state'] = codes.seek(codes.CA, start, 1023, 1020)
        samples_i, samples_q = quiet_samples(1)
        band.run_job(nco, acc, samples_i, samples_q, 1, 0, None)
        self.assertEqual(nco['chip_index'], 8)
        self.assertEqual(nco['state'], codes.seek(codes.CA, start, 1023, 8))

    def test_accumulators_saturate(self):
        nco, acc = ca_channel()
        acc['prompt_i'] = (1 << 23) - 10
        acc['prompt_q'] = 1 << 23
        samples_i, samples_q = quiet_samples(1)
        band.run_job(nco, acc, samples_i, samples_q, 1, 0, None)
        self.assertEqual(acc['prompt_i'], (1 << 23) - 1)
        self.assertEqual(band.signed(acc['prompt_q'], 24), -(1 << 23))

    def test_accumulate(self):
        self.assertEqual(band.accumulate((1 << 23) - 1, 1), (1 << 23) - 1)
        self.assertEqual(band.accumulate(1 << 23, -1), -(1 << 23))
        self.assertEqual(band.accumulate(0xFFFFFF, 3), 2)


class Sequencing(unittest.TestCase):

    def run_channel(self, epoch_length, chunks, enable_chunk=0, integration_length=1):
        partition = band.Band(band_id=2, epoch_length=epoch_length)
        nco, acc = ca_channel(integration_length=integration_length)
        partition.set_channel(5, nco, acc)
        partition.write(band.ENABLE_LOW, 1 << 5, enable_chunk, 100)
        samples_i, samples_q = quiet_samples(chunks)
        return partition, partition.run(samples_i, samples_q)

    def test_start_after_epoch_strobe(self):
        # The strobe falls on sample 201 of chunk 3, so chunk 4 is the first job.
        _, records = self.run_channel(epoch_length=202, chunks=8)
        self.assertEqual([chunk for chunk, _ in records], [4, 5, 6, 7])

    def test_enable_just_before_strobe(self):
        partition = band.Band(epoch_length=300)
        nco, acc = ca_channel(integration_length=1)
        partition.set_channel(1, nco, acc)
        chunk, clock = band.strobe_clock(1, 300)
        partition.write(band.ENABLE_LOW, 2, chunk, clock - 2)
        samples_i, samples_q = quiet_samples(12)
        records = partition.run(samples_i, samples_q)
        self.assertEqual(records[0][0], 599 // 64 + 1)

    def test_enable_just_after_strobe(self):
        partition = band.Band(epoch_length=300)
        nco, acc = ca_channel(integration_length=1)
        partition.set_channel(1, nco, acc)
        chunk, clock = band.strobe_clock(0, 300)
        partition.write(band.ENABLE_LOW, 2, chunk, clock)
        samples_i, samples_q = quiet_samples(12)
        records = partition.run(samples_i, samples_q)
        self.assertEqual(records[0][0], 599 // 64 + 1)

    def test_strobe_on_last_sample_of_chunk(self):
        _, records = self.run_channel(epoch_length=192, chunks=6)
        self.assertEqual(records[0][0], 3)

    def test_time_tag_and_epoch_count(self):
        _, records = self.run_channel(epoch_length=100, chunks=7)
        fields = [band.unpack_record(record) for _, record in records]
        self.assertEqual([f['time_tag'] for f in fields], [chunk for chunk, _ in records])
        self.assertEqual([f['epoch_count'] for f in fields], list(range(1, len(records) + 1)))
        self.assertTrue(all(f['channel'] == 5 and f['band'] == 2 for f in fields))

    def test_first_job_clears_accumulators(self):
        partition = band.Band(epoch_length=100)
        nco, acc = ca_channel(integration_length=1023)
        acc.update(integration_count=700, epoch_count=9, early_i=1234)
        partition.set_channel(0, nco, acc)
        partition.write(band.ENABLE_LOW, 1, 0, 50)
        samples_i, samples_q = quiet_samples(4)
        partition.run(samples_i, samples_q)
        # Chunks 2 and 3 run, from an integration count of zero.
        _, acc_after = partition.channel_fields(0)
        first = (FAST_RATE << 6) >> 32
        second = (((FAST_RATE << 6) & band.MASK32) + (FAST_RATE << 6)) >> 32
        self.assertEqual(acc_after['epoch_count'], 0)
        self.assertEqual(acc_after['integration_count'], first + second)
        self.assertEqual(acc_after['early_i'] >> 23, 0)

    def test_dump_spacing(self):
        # About 11.6 chips a chunk against 100 chips: a record every 8 or 9 chunks.
        _, records = self.run_channel(epoch_length=64, chunks=40, integration_length=100)
        chunks = [chunk for chunk, _ in records]
        self.assertTrue(all(b - a in (8, 9) for a, b in zip(chunks, chunks[1:])))

    def test_disable_stops_channel(self):
        partition = band.Band(epoch_length=64)
        nco, acc = ca_channel(integration_length=1)
        partition.set_channel(0, nco, acc)
        partition.write(band.ENABLE_LOW, 1, 0, 10)
        partition.write(band.ENABLE_LOW, 0, 5, 300)
        samples_i, samples_q = quiet_samples(10)
        # The strobe on sample 63 starts chunk 1. The write at clock 300 comes before
        # any load of chunk 5's frame, which starts at clock 748.
        records = partition.run(samples_i, samples_q)
        self.assertEqual([chunk for chunk, _ in records], [1, 2, 3, 4])

    def test_merge_into_running_channel(self):
        partition = band.Band(epoch_length=64)
        nco, acc = ca_channel(integration_length=1)
        partition.set_channel(7, nco, acc)
        partition.write(band.ENABLE_LOW, 1 << 7, 0, 10)
        address = band.field_address(7, band.NCO, 1)
        partition.write(address, 0x0123_0000, 4, 200)
        samples_i, samples_q = quiet_samples(8)
        records = partition.run(samples_i, samples_q)
        rates = {chunk: band.unpack_record(record)['carrier_rate'] for chunk, record in records}
        self.assertEqual(rates[3], 0)
        self.assertEqual(rates[4], 0x0123)
        nco_after, _ = partition.channel_fields(7)
        self.assertEqual(nco_after['carrier_rate'], 0x0123_0000)

    def test_merge_after_strobe_into_first_job(self):
        # The strobe falls on sample 27 of chunk 1, and a write 80 clocks after
        # it is merged after the clear of the first job, on chunk 2.
        partition = band.Band(epoch_length=92)
        nco, acc = ca_channel(integration_length=1)
        partition.set_channel(7, nco, acc)
        partition.write(band.ENABLE_LOW, 1 << 7, 0, 10)
        chunk, clock = band.strobe_clock(0, 92)
        partition.write(band.field_address(7, band.ACC, 8), 0xB029, chunk, clock + 80)
        samples_i, samples_q = quiet_samples(5)
        records = partition.run(samples_i, samples_q)
        self.assertEqual(records[0][0], 2)
        self.assertEqual(band.unpack_record(records[0][1])['epoch_count'], 0xB02A)


if __name__ == '__main__':
    unittest.main()


class LaneCount(unittest.TestCase):

    def run_lanes(self, lanes):
        partition = band.Band(epoch_length=64, lanes=lanes)
        for channel in range(partition.channels):
            nco, acc = ca_channel(integration_length=1)
            nco['carrier_rate'] = 0x0100_0000 * (channel + 1)
            partition.set_channel(channel, nco, acc)
        mask = (1 << partition.channels) - 1
        partition.write(band.ENABLE_LOW, mask & band.MASK32, 0, 10)
        partition.write(band.ENABLE_HIGH, mask >> 32, 0, 12)
        generator = random.Random(7)
        count = 6 * band.CHUNK_SAMPLES
        samples_i = [generator.randrange(-32, 32) for _ in range(count)]
        samples_q = [generator.randrange(-32, 32) for _ in range(count)]
        records = partition.run(samples_i, samples_q)
        return partition, records, partition.record_clocks

    def test_twelve_channels_a_lane(self):
        for lanes in (3, 4, 5):
            with self.subTest(lanes=lanes):
                partition, records, _ = self.run_lanes(lanes)
                by_chunk = {}
                for chunk, record in records:
                    by_chunk.setdefault(chunk, set()).add(band.unpack_record(record)['channel'])
                for chunk in (2, 3, 4):
                    self.assertEqual(by_chunk[chunk], set(range(12 * lanes)))

    def test_jobs_fill_the_chunk_period(self):
        for lanes in (3, 4, 5):
            with self.subTest(lanes=lanes):
                _, records, clocks = self.run_lanes(lanes)
                frame = [clock for (chunk, _), clock in zip(records, clocks) if chunk == 3]
                spacing = (max(frame) - min(frame)) / (len(frame) - 1)
                self.assertAlmostEqual(spacing, 64 / lanes, delta=0.5)
                self.assertLess(max(frame) - min(frame), band.CHUNK_CLOCKS)

    def test_results_do_not_depend_on_lanes(self):
        _, four, _ = self.run_lanes(4)
        _, three, _ = self.run_lanes(3)
        _, five, _ = self.run_lanes(5)
        def of(records, channel):
            return [record for _, record in records if band.unpack_record(record)['channel'] == channel]
        for channel in (0, 17, 35):
            self.assertEqual(of(three, channel), of(four, channel))
            self.assertEqual(of(five, channel), of(four, channel))
