{
 "generated_by": "eco/spare_sites.py",
 "max_distance_um": 42.0,
 "site_reach_um": 37.0,
 "levels": {
  "fie_tile": {
   "cluster": [
    {
     "kind": "nand2",
     "cell": "NAND2x1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "nor2",
     "cell": "NOR2x1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "inv",
     "cell": "INVx1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "aoi21",
     "cell": "AOI21x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "oai21",
     "cell": "OAI21x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "aoi22",
     "cell": "AOI22x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "oai22",
     "cell": "OAI22x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "xor2",
     "cell": "XOR2x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "ao22",
     "cell": "AO22x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "buf",
     "cell": "BUFx2_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "delay",
     "cell": "HB1xp67_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "flop",
     "cell": "SDFHx1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "tielo",
     "cell": "TIELOx1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "tiehi",
     "cell": "TIEHIx1_ASAP7_75t_R",
     "count": 1
    }
   ],
   "sites": [
    [
     8.13,
     12.22
    ],
    [
     24.38,
     12.22
    ],
    [
     40.64,
     12.22
    ],
    [
     56.89,
     12.22
    ],
    [
     8.13,
     36.65
    ],
    [
     24.38,
     36.65
    ],
    [
     40.64,
     36.65
    ],
    [
     56.89,
     36.65
    ]
   ]
  },
  "mocoa_fie": {
   "cluster": [
    {
     "kind": "nand2",
     "cell": "NAND2x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "nor2",
     "cell": "NOR2x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "inv",
     "cell": "INVx1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "aoi21",
     "cell": "AOI21x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "oai21",
     "cell": "OAI21x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "oai22",
     "cell": "OAI22x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "ao22",
     "cell": "AO22x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "xor2",
     "cell": "XOR2x1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "buf",
     "cell": "BUFx2_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "delay",
     "cell": "HB1xp67_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "flop",
     "cell": "SDFHx1_ASAP7_75t_R",
     "count": 2
    },
    {
     "kind": "tielo",
     "cell": "TIELOx1_ASAP7_75t_R",
     "count": 1
    },
    {
     "kind": "tiehi",
     "cell": "TIEHIx1_ASAP7_75t_R",
     "count": 1
    }
   ],
   "sites": [
    [
     2.5,
     2.5
    ],
    [
     2.5,
     247.5
    ],
    [
     7.5,
     127.5
    ],
    [
     17.5,
     67.5
    ],
    [
     62.5,
     7.5
    ],
    [
     72.5,
     192.5
    ],
    [
     77.5,
     62.5
    ],
    [
     77.5,
     122.5
    ],
    [
     82.5,
     127.5
    ],
    [
     107.5,
     67.5
    ],
    [
     127.5,
     7.5
    ],
    [
     152.5,
     132.5
    ],
    [
     152.5,
     192.5
    ],
    [
     167.5,
     77.5
    ],
    [
     187.5,
     2.5
    ],
    [
     187.5,
     122.5
    ],
    [
     192.5,
     12.5
    ],
    [
     192.5,
     67.5
    ],
    [
     192.5,
     117.5
    ],
    [
     207.5,
     57.5
    ],
    [
     222.5,
     62.5
    ],
    [
     232.5,
     187.5
    ],
    [
     237.5,
     232.5
    ],
    [
     242.5,
     117.5
    ],
    [
     242.5,
     172.5
    ],
    [
     247.5,
     7.5
    ],
    [
     262.5,
     122.5
    ],
    [
     267.5,
     67.5
    ],
    [
     277.5,
     7.5
    ],
    [
     277.5,
     122.5
    ],
    [
     307.5,
     67.5
    ],
    [
     322.5,
     7.5
    ],
    [
     332.5,
     67.5
    ],
    [
     382.5,
     62.5
    ],
    [
     382.5,
     87.5
    ],
    [
     397.5,
     67.5
    ],
    [
     462.5,
     67.5
    ],
    [
     497.5,
     7.5
    ]
   ]
  }
 }
}
