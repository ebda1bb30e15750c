Interface
=========

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. The register file
runs on the control clock. Configuration registers marked "job" are copied
into the core when a job starts, so a write during a job takes effect at the
next job and the running job keeps its values. Counters marked "last job"
are copied when a job finishes or is aborted.

=========== ================== ==== ============ ============================================
Address     Name               Type Reset        Function
=========== ================== ==== ============ ============================================
``0x0000``  ``ID``             RO   ``0x44415631`` device identifier
``0x0004``  ``VERSION``        RO   ``0x00010000`` register map version
``0x0008``  ``CONTROL``        RW   ``0x00000005`` bit 0 ``JOB_ENABLE``, bit 1 ``CAPTURE_FREEZE``,
                                                 bit 2 ``BLOCK_ORDER`` (job, 1 serpentine),
                                                 bit 3 ``SPACING`` (job, 0 cube),
                                                 bit 4 ``TRACE_ENABLE``
``0x000C``  ``SOFT_RESET``     WO   ``0``        one bit per domain, self-clearing: bit 0 video
                                                 in, 1 video out, 2 SDRAM, 3 core, 4 RGMII
                                                 receive, 5 RGMII transmit
``0x0010``  ``STATUS``         RO                bit 0 job running, bit 1 job pending, bits 3:2
                                                 source buffer of the running job, bit 4 a face
                                                 buffer is finished, bit 5 newest finished face
                                                 buffer, bit 6 video-in clock present, bit 7
                                                 RGMII receive clock present, bits 9:8 buffer
                                                 being captured, bit 10 capture frozen
``0x0014``  ``JOB_COUNT``      RO   ``0``        jobs finished
``0x0018``  ``JOB_ABORTS``     RO   ``0``        jobs aborted
``0x001C``  ``TRIGGER_DROPS``  RO   ``0``        triggers dropped because a job was pending
``0x0020``  ``FRAMES_CAPTURED`` RO  ``0``        complete source frames captured
``0x0024``  ``FRAMES_INCOMPLETE`` RO ``0``       source frames discarded as incomplete
``0x0028``  ``JOB_CYCLES``     RO   ``0``        core cycles of the last job
``0x002C``  ``CQ``             RW   ``83443``    footprint constant (job), UQ2.16
``0x0030``  ``LANE_MISSES0``   RO   ``0``        L1 misses of lane 0 (last job); lanes 1 to 3
                                                 follow at ``0x0034`` to ``0x003C``
``0x0040``  ``L2_HITS``        RO   ``0``        L2 hits (last job)
``0x0044``  ``TILE_READS``     RO   ``0``        SDRAM tile reads (last job)
``0x0048``  ``L2_MERGES``      RO   ``0``        misses merged into a waiting L2 read (last job)
``0x004C``  ``PACKER_STALLS``  RO   ``0``        lane cycles stalled on a full packer (last job)
``0x0050``  ``SCRATCH``        RW   ``0``        no function
``0x0100``  ``FACE_M``         RW   cube         54 matrix coefficients (job), Q1.16 in bits
                                                 17:0, sign-extended on read, at
                                                 ``0x0100 + (9*face + 3*row + column)*4``
=========== ================== ==== ============ ============================================

Addresses from ``0x0200`` are kept for host readout and from ``0x0300`` for
trace capture. An unmapped address returns ``reg_error`` and reads as zero.
