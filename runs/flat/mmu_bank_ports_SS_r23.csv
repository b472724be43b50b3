port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],271.2,508.4,271.3,503.4,568.8,338.0,568.7,342.2
cmd_aux[1],397.0,552.2,396.3,522.2,441.2,297.3,441.8,324.1
cmd_aux[2],342.2,575.4,340.6,552.3,496.0,279.7,497.3,303.0
cmd_aux[3],381.1,546.1,379.9,532.3,457.0,304.6,458.0,316.6
cmd_aux[4],328.2,548.5,326.2,532.7,507.7,305.2,509.4,321.9
cmd_aux[5],382.1,548.6,380.6,518.6,456.7,303.1,457.9,330.3
cmd_aux[6],419.3,728.3,421.3,728.0,427.4,155.7,425.7,155.9
cmd_aux[7],501.8,731.8,502.0,732.1,349.1,151.6,348.8,151.3
cmd_aux[8],464.7,739.9,464.3,741.0,380.6,144.6,380.9,143.6
cmd_aux[9],486.9,737.4,486.7,739.0,364.9,147.3,365.0,145.9
cmd_aux[10],480.9,729.6,480.3,729.9,357.3,153.5,357.8,153.1
cmd_aux[11],477.7,728.4,477.9,729.5,362.0,155.1,361.7,154.0
cmd_credit,585.0,774.3,535.1,791.5,276.3,131.6,354.2,124.2
cmd_data[0],522.7,738.9,523.6,739.5,334.4,145.6,333.6,145.0
cmd_data[1],463.0,725.1,463.8,725.1,374.8,159.1,374.1,158.9
cmd_data[2],503.2,731.2,503.6,726.4,347.4,152.6,347.0,156.7
cmd_data[3],455.8,712.7,456.3,712.4,396.3,168.7,395.8,168.9
cmd_data[4],435.6,733.2,435.9,731.1,413.8,151.3,413.5,153.0
cmd_data[5],453.8,737.5,454.0,734.4,379.3,147.7,379.1,150.3
cmd_data[6],475.0,743.5,475.0,735.6,361.7,142.0,361.7,148.8
cmd_data[7],533.4,742.4,532.7,734.7,326.8,143.7,327.4,150.2
cmd_data[8],485.1,740.3,486.3,730.6,366.1,145.2,365.0,153.8
cmd_data[9],470.7,741.5,473.3,732.8,377.6,144.7,375.3,152.1
cmd_data[10],475.7,749.4,477.5,737.9,376.0,137.5,374.4,147.3
cmd_data[11],506.4,749.9,508.7,741.1,347.1,137.0,345.1,144.5
cmd_data[12],404.0,745.4,406.1,731.8,430.0,140.0,428.1,152.1
cmd_data[13],398.6,708.0,399.1,699.1,428.9,173.4,428.4,181.2
cmd_data[14],490.1,719.1,492.6,708.9,361.0,163.1,358.7,172.3
cmd_data[15],505.4,745.4,506.8,731.0,350.3,141.4,349.0,153.8
cmd_data[16],449.6,736.9,451.2,726.9,393.8,146.7,392.4,155.6
cmd_data[17],467.8,731.7,469.8,719.6,380.3,151.3,378.5,161.8
cmd_data[18],400.1,743.2,401.7,731.0,446.1,143.2,444.7,153.6
cmd_data[19],465.8,724.9,467.7,715.5,382.6,156.1,380.9,164.8
cmd_data[20],485.6,735.1,487.7,722.6,366.6,149.2,364.7,160.3
cmd_data[21],515.2,747.2,518.0,738.7,341.5,138.8,339.0,146.1
cmd_data[22],419.7,722.4,418.8,711.8,427.1,160.7,427.9,170.2
cmd_data[23],507.8,746.0,507.3,734.9,346.4,140.1,346.8,149.6
cmd_data[24],434.5,740.0,434.7,732.0,407.5,145.8,407.2,152.8
cmd_data[25],480.2,731.3,480.1,723.4,369.3,153.0,369.3,160.0
cmd_data[26],458.1,731.5,458.8,725.5,394.3,152.8,393.6,157.9
cmd_data[27],398.5,731.1,399.9,726.9,421.7,152.6,420.5,156.3
cmd_data[28],490.2,720.4,489.7,714.9,352.9,162.2,353.3,167.0
cmd_data[29],437.3,726.2,440.1,724.0,405.8,157.4,403.4,159.3
cmd_data[30],475.3,714.5,477.2,714.0,372.4,165.0,370.7,165.3
cmd_data[31],440.3,715.6,442.1,716.4,398.8,164.9,397.2,164.1
cmd_data[32],321.9,710.6,324.8,710.2,512.4,169.3,509.9,169.5
cmd_data[33],417.6,726.1,420.0,724.1,422.1,156.2,420.0,157.8
cmd_data[34],423.9,709.3,424.6,707.9,424.0,170.3,423.3,171.5
cmd_data[35],476.8,715.8,477.4,711.3,369.1,163.7,368.6,167.8
cmd_data[36],411.7,721.7,411.2,714.8,427.3,160.5,427.7,166.7
cmd_data[37],482.8,719.7,480.8,716.2,365.3,160.8,367.0,164.0
cmd_data[38],463.3,728.2,466.6,716.6,385.7,155.8,382.9,166.2
cmd_data[39],430.7,719.7,429.8,715.5,410.5,161.9,411.3,165.7
cmd_data[40],417.3,702.0,418.2,689.6,430.1,176.5,429.3,188.2
cmd_data[41],427.4,706.9,427.8,701.7,414.0,170.7,413.6,175.6
cmd_data[42],327.8,710.2,330.2,696.2,499.6,170.2,497.5,183.2
cmd_data[43],449.6,731.6,451.7,723.8,399.6,150.7,397.7,157.9
cmd_data[44],381.2,623.1,382.4,612.6,471.4,248.9,470.3,258.1
cmd_data[45],436.1,665.8,438.2,659.6,419.8,213.3,417.9,218.7
cmd_data[46],406.2,712.4,406.9,694.9,439.6,167.9,438.9,184.6
cmd_data[47],459.4,727.0,459.3,715.7,388.4,155.2,388.4,165.9
cmd_data[48],356.1,702.3,359.9,698.9,491.2,177.0,487.8,180.0
cmd_data[49],499.6,717.2,502.4,713.1,362.4,165.0,359.9,168.7
cmd_data[50],473.3,694.7,473.9,696.6,384.0,181.4,383.4,179.5
cmd_data[51],466.9,715.7,469.8,713.6,391.0,165.1,388.5,166.8
cmd_data[52],406.5,716.4,410.2,714.3,446.5,165.1,443.2,166.7
cmd_data[53],415.4,699.5,417.0,696.6,436.2,177.7,434.8,180.1
cmd_data[54],446.7,717.7,450.9,717.2,406.7,163.5,403.1,163.8
cmd_data[55],461.1,722.3,462.2,721.4,398.4,159.9,397.4,160.4
cmd_data[56],461.3,706.1,464.8,706.2,394.4,171.9,391.3,171.6
cmd_data[57],429.1,693.5,431.9,695.1,426.5,186.3,424.0,184.8
cmd_data[58],348.0,697.9,351.2,699.4,495.2,177.5,492.3,175.9
cmd_data[59],448.8,711.7,448.3,717.5,404.3,168.2,404.8,162.6
cmd_data[60],376.0,715.4,376.9,718.9,472.4,166.1,471.6,162.5
cmd_data[61],519.9,716.2,520.3,720.1,345.8,165.6,345.4,161.5
cmd_data[62],374.0,711.0,375.6,716.9,474.3,169.0,472.8,163.2
cmd_data[63],476.8,668.6,476.7,715.4,365.3,208.7,365.5,166.5
cmd_op[0],506.3,725.5,506.0,726.3,350.1,157.7,350.3,157.0
cmd_op[1],519.0,736.2,518.9,737.1,338.1,149.4,338.2,148.6
cmd_op[2],519.5,738.3,519.4,740.6,335.4,147.4,335.5,145.4
cmd_port,509.9,675.3,509.9,690.9,348.6,196.2,348.6,182.1
cmd_set[0],495.6,737.5,495.4,740.5,355.0,147.2,355.1,144.5
cmd_set[1],529.2,727.4,529.6,731.3,326.2,155.4,325.8,152.0
cmd_set[2],454.6,742.2,455.1,745.8,388.0,142.2,387.6,139.1
cmd_set[3],518.9,752.6,518.9,756.3,337.6,131.9,337.6,128.6
cmd_set[4],455.0,745.6,455.3,749.8,377.7,138.9,377.4,135.1
cmd_set[5],483.4,738.8,483.5,743.5,366.2,145.3,366.1,141.2
cmd_set[6],522.5,745.6,522.9,746.4,337.7,139.2,337.4,138.4
cmd_set[7],502.9,736.0,502.8,740.6,354.9,147.6,354.9,143.6
cmd_valid,479.9,727.0,539.8,715.5,345.8,153.6,320.8,168.8
miss_cause[0],547.6,769.5,538.0,757.6,308.9,117.7,322.1,136.1
miss_cause[1],568.5,774.8,587.8,767.0,289.8,117.3,276.9,129.3
miss_data[0],469.3,684.9,448.7,668.7,370.1,183.6,391.6,207.5
miss_data[1],465.2,679.4,434.7,669.3,367.8,183.4,400.0,201.9
miss_data[2],436.6,670.6,434.0,662.7,394.9,195.0,400.7,205.4
miss_data[3],446.7,682.0,456.5,664.9,391.5,189.9,388.7,213.8
miss_data[4],446.9,681.1,428.2,670.6,384.5,186.1,403.6,202.5
miss_data[5],457.6,673.0,438.1,667.1,380.7,198.0,402.0,210.6
miss_data[6],464.7,692.1,443.7,677.6,370.3,175.8,390.3,196.7
miss_data[7],442.5,661.2,421.2,644.4,380.0,195.6,402.1,216.8
miss_data[8],440.5,680.7,417.2,666.9,384.8,177.9,410.1,200.2
miss_data[9],449.4,675.1,451.7,670.9,393.2,200.1,391.7,207.8
miss_data[10],433.3,684.8,431.9,664.4,399.6,186.7,410.0,212.6
miss_data[11],455.8,680.5,436.0,664.7,381.9,189.4,402.8,212.1
miss_data[12],453.0,687.5,433.7,675.5,387.5,184.9,408.1,205.9
miss_data[13],445.8,670.4,678.6,656.9,395.6,204.5,185.1,217.2
miss_data[14],452.7,673.3,475.5,662.3,386.4,194.6,384.3,212.4
miss_data[15],467.8,692.1,427.3,675.2,372.3,182.6,414.5,203.2
miss_data[16],429.7,677.6,661.5,674.3,410.1,198.9,201.2,203.6
miss_data[17],448.3,680.8,439.1,671.3,390.3,187.7,402.6,205.1
miss_data[18],437.6,671.5,434.6,673.3,402.0,203.6,408.0,206.3
miss_data[19],428.4,661.0,435.5,663.5,397.3,197.5,391.2,199.7
miss_data[20],437.5,677.8,424.0,678.8,394.5,194.1,409.7,195.3
miss_data[21],424.3,675.0,432.8,674.6,406.6,195.0,399.2,196.8
miss_data[22],440.8,685.8,481.6,681.6,395.1,190.0,341.7,195.3
miss_data[23],428.3,688.9,442.9,682.6,408.8,188.1,398.6,195.3
miss_data[24],455.4,711.6,430.9,672.2,373.6,155.7,405.2,204.0
miss_data[25],403.1,651.3,400.6,644.1,425.5,214.5,430.2,222.5
miss_data[26],483.3,712.2,459.6,667.5,347.4,154.7,384.1,205.6
miss_data[27],458.4,676.4,449.3,676.6,376.9,195.4,397.7,200.5
miss_data[28],451.2,659.3,430.8,657.6,375.1,211.1,405.8,215.0
miss_data[29],445.9,658.2,421.9,661.1,394.4,210.0,413.1,212.0
miss_data[30],452.3,687.8,415.0,684.8,388.2,189.1,420.1,193.6
miss_data[31],420.7,675.8,452.4,672.7,416.8,197.6,392.3,202.4
miss_data[32],515.4,687.3,443.9,681.0,321.4,191.5,398.5,198.8
miss_data[33],479.7,719.5,441.7,679.6,354.1,150.2,398.9,198.5
miss_data[34],470.5,701.9,405.3,661.4,359.5,165.5,425.9,213.0
miss_data[35],463.9,726.2,440.9,673.3,368.5,146.3,400.7,203.4
miss_data[36],502.7,739.2,486.5,698.4,338.5,136.5,360.8,184.4
miss_data[37],500.5,715.4,425.1,677.4,338.1,154.9,413.6,200.1
miss_data[38],498.9,724.6,438.4,664.2,340.5,147.7,401.9,207.3
miss_data[39],488.1,699.2,393.3,665.5,350.1,168.3,439.7,210.5
miss_data[40],685.7,655.8,641.6,653.9,193.4,217.0,215.9,219.9
miss_data[41],718.4,724.0,677.7,685.2,171.7,153.7,191.8,199.3
miss_data[42],710.2,716.6,660.8,676.0,175.7,157.1,201.7,204.6
miss_data[43],693.3,699.8,654.6,661.4,192.4,174.7,211.2,219.9
miss_data[44],686.3,693.6,640.7,652.7,180.7,162.0,203.9,209.1
miss_data[45],678.5,684.2,651.2,647.7,187.4,170.4,197.6,213.9
miss_data[46],713.1,680.2,684.2,685.2,174.4,198.4,183.7,197.3
miss_data[47],685.2,692.1,652.4,650.8,199.4,181.0,214.2,228.4
miss_data[48],690.9,699.2,665.1,658.9,195.5,175.6,205.7,222.0
miss_data[49],680.8,686.7,658.6,648.3,203.4,186.0,213.5,230.7
miss_data[50],718.1,719.2,687.9,682.5,169.4,155.9,181.8,200.0
miss_data[51],715.3,721.8,676.3,681.3,173.4,155.3,192.0,202.0
miss_data[52],695.6,701.9,658.1,661.2,190.9,173.2,208.7,219.9
miss_data[53],697.0,704.0,671.6,662.8,189.7,171.4,199.3,218.6
miss_data[54],689.3,696.4,662.7,655.5,195.7,177.5,209.0,224.4
miss_data[55],693.0,704.2,696.5,663.2,193.1,171.2,189.5,218.2
miss_data[56],709.8,716.0,707.3,675.2,166.6,149.4,167.6,196.0
miss_data[57],683.6,685.1,679.6,649.5,203.0,190.3,207.6,231.7
miss_data[58],689.6,698.0,673.0,657.7,196.5,177.1,203.4,223.5
miss_data[59],689.7,695.1,692.8,652.7,179.4,162.7,175.8,210.9
miss_data[60],725.2,724.1,729.6,690.0,155.3,143.7,150.3,185.3
miss_data[61],695.3,700.4,686.6,659.5,191.7,175.7,196.8,222.3
miss_data[62],715.8,721.5,710.3,680.3,170.6,154.0,173.1,201.1
miss_data[63],714.9,716.7,724.2,681.5,169.6,155.0,160.7,197.9
miss_data[64],711.3,716.1,716.1,674.1,169.9,153.9,164.3,201.7
miss_data[65],719.1,717.8,729.2,686.5,160.2,147.9,150.3,188.1
miss_data[66],721.6,729.4,725.7,689.2,158.3,139.5,153.4,185.7
miss_data[67],691.1,708.0,707.1,666.4,187.2,161.6,172.8,209.1
miss_data[68],693.0,699.8,699.3,657.5,175.7,158.0,168.7,206.2
miss_data[69],715.7,709.9,717.0,680.8,170.7,161.6,168.1,200.7
miss_data[70],719.0,730.9,729.0,689.6,161.6,139.2,151.0,186.4
miss_data[71],711.0,711.2,720.2,678.3,167.5,154.3,158.0,195.4
miss_data[72],681.7,694.3,692.0,652.4,179.4,156.8,169.2,204.7
miss_data[73],705.7,708.5,712.1,668.5,157.6,143.0,149.7,189.1
miss_data[74],710.3,719.1,719.7,678.3,161.1,141.2,150.8,187.9
miss_data[75],715.4,722.5,716.9,682.7,156.0,137.7,152.5,183.4
miss_data[76],704.1,711.0,705.2,669.8,164.2,146.0,160.7,193.2
miss_data[77],671.7,693.4,689.7,652.6,189.5,160.1,173.3,206.5
miss_data[78],689.9,702.9,702.8,662.3,197.7,173.7,184.0,220.0
miss_data[79],701.4,714.7,715.3,672.2,187.9,164.0,173.4,212.2
miss_data[80],698.8,717.6,718.2,677.2,190.4,161.6,171.1,207.7
miss_port,743.8,730.0,544.1,708.6,128.3,134.2,296.2,158.7
miss_valid,643.3,766.4,585.0,798.8,233.9,126.0,306.2,119.4
req_data[0],693.5,532.5,664.1,448.4,190.5,316.2,217.1,403.1
req_data[1],709.1,519.6,689.6,505.8,179.6,344.6,196.6,357.5
req_data[2],710.7,515.1,697.8,525.0,178.4,349.1,190.0,338.9
req_data[3],711.4,560.3,692.0,526.6,177.9,300.3,194.9,337.4
req_data[4],704.2,509.8,703.5,552.0,184.0,352.9,185.3,314.7
req_data[5],701.3,524.8,638.1,556.5,186.2,338.8,239.0,304.3
req_data[6],712.8,525.2,714.1,523.0,176.2,337.6,175.4,340.3
req_data[7],708.6,514.6,692.0,535.7,180.2,347.1,195.3,328.2
req_data[8],687.3,476.3,684.4,533.8,197.2,377.4,200.6,322.9
req_data[9],680.5,538.6,684.2,521.5,203.5,317.2,200.5,340.5
req_data[10],683.9,462.7,684.1,500.0,200.9,393.0,201.2,355.2
req_data[11],683.6,457.0,682.6,491.1,201.8,394.7,203.0,370.2
req_data[12],703.0,477.6,676.8,509.6,185.1,380.7,206.4,352.8
req_data[13],712.4,502.3,705.4,524.6,176.6,357.8,183.0,339.2
req_data[14],691.0,476.1,617.4,515.7,194.0,368.2,261.1,345.2
req_data[15],690.3,503.3,649.3,514.3,195.4,355.2,231.3,337.6
req_data[16],704.1,525.3,673.2,521.2,183.9,340.4,209.9,340.0
req_data[17],684.4,481.3,646.8,511.0,200.3,374.0,234.8,349.7
req_data[18],676.3,466.6,646.8,463.5,208.4,389.2,235.7,393.1
req_data[19],692.4,475.0,649.7,497.0,192.7,378.5,232.1,362.3
req_data[20],686.2,488.5,624.9,469.1,199.4,368.5,252.4,389.8
req_data[21],676.3,470.2,621.5,477.9,207.3,384.0,257.4,379.3
req_data[22],615.2,464.4,648.1,453.7,255.8,390.7,232.8,403.4
req_data[23],693.7,475.3,654.4,449.3,191.9,379.3,226.1,407.2
req_data[24],688.8,483.6,618.4,437.5,196.4,372.0,257.0,418.3
req_data[25],690.5,487.8,619.3,476.2,195.0,368.4,255.1,381.7
req_data[26],696.4,474.0,634.6,449.3,189.8,381.9,242.6,407.7
req_data[27],690.5,496.1,617.0,388.8,195.3,362.1,257.1,457.8
req_data[28],688.0,471.3,625.2,484.8,197.0,373.1,250.7,372.2
req_data[29],684.8,461.6,619.4,496.8,200.8,392.9,255.8,361.8
req_data[30],688.1,455.2,605.5,448.4,197.2,397.2,265.4,408.2
req_data[31],681.9,522.1,609.0,493.8,202.6,332.6,264.3,366.2
req_data[32],682.1,446.0,623.3,473.7,203.0,403.7,254.2,384.7
req_data[33],687.3,462.8,622.9,502.9,198.1,389.8,254.3,346.9
req_data[34],691.2,477.0,625.9,470.1,194.3,378.2,250.1,387.2
req_data[35],683.7,507.2,613.0,462.9,200.8,352.2,260.1,393.2
req_data[36],687.9,479.7,599.1,443.3,197.1,376.3,269.2,409.9
req_data[37],690.5,477.3,645.0,448.3,194.9,376.3,234.0,400.7
req_data[38],689.0,460.2,593.2,516.6,196.8,393.2,275.3,340.8
req_data[39],694.8,451.4,608.5,506.8,191.9,398.5,263.7,343.0
req_data[40],682.3,471.3,607.3,496.2,202.7,381.4,264.6,363.6
req_data[41],691.2,455.5,586.2,463.8,194.8,393.1,278.5,392.7
req_data[42],685.8,465.1,591.6,497.4,200.2,385.0,276.1,363.8
req_data[43],686.3,461.5,592.4,508.4,199.6,389.8,273.5,343.4
req_data[44],673.5,427.5,572.4,447.4,211.8,422.1,290.1,406.7
req_data[45],673.4,452.1,590.0,453.9,211.7,398.2,275.5,402.2
req_data[46],679.3,471.9,542.8,493.1,205.9,382.8,308.7,367.7
req_data[47],689.7,464.7,605.3,400.5,196.6,385.1,265.5,452.1
req_data[48],684.9,455.3,552.0,480.2,201.0,395.4,303.5,368.2
req_data[49],688.2,455.0,569.0,455.7,197.5,396.2,290.8,399.3
req_data[50],675.1,461.7,547.1,450.9,209.8,389.4,306.2,404.3
req_data[51],684.9,457.5,466.2,456.7,201.0,392.7,399.1,397.2
req_data[52],680.9,476.1,565.3,476.4,203.7,372.2,293.0,381.9
req_data[53],685.4,482.6,550.7,467.2,198.8,377.3,296.4,390.8
req_data[54],682.2,451.9,579.9,444.1,203.2,397.7,284.1,409.0
req_data[55],684.8,482.1,562.2,485.8,201.3,371.2,296.8,373.0
req_data[56],674.6,467.0,595.7,447.9,210.1,383.2,271.5,405.1
req_data[57],682.3,473.3,556.7,426.0,203.7,382.0,299.1,426.0
req_data[58],695.4,464.6,568.3,507.7,192.1,389.9,284.9,356.0
req_data[59],679.0,473.1,598.5,486.6,203.8,376.9,262.9,373.1
req_data[60],696.9,453.0,457.9,429.4,190.1,403.4,406.8,421.2
req_data[61],685.3,461.6,540.8,520.3,200.5,389.2,310.4,341.3
req_data[62],674.3,446.6,542.7,432.7,210.5,402.2,308.8,415.8
req_data[63],671.4,434.0,535.8,459.5,213.6,413.9,314.6,391.4
req_data[64],678.6,429.3,557.7,452.1,206.4,420.7,298.9,398.9
req_data[65],672.4,432.1,568.9,469.6,212.5,418.4,291.8,381.8
req_data[66],681.3,447.7,560.3,456.2,203.5,397.9,296.4,394.5
req_data[67],674.7,443.9,562.1,451.4,210.0,407.1,297.9,406.3
req_data[68],682.9,459.4,546.4,465.5,202.3,390.8,309.7,387.0
req_data[69],673.3,450.1,550.7,336.7,210.9,398.6,305.8,510.9
req_data[70],673.2,440.8,579.9,336.2,210.6,410.6,283.8,501.5
req_data[71],668.1,452.4,524.0,441.6,215.7,397.5,328.7,415.5
req_data[72],676.2,456.3,542.3,491.5,207.9,396.2,309.9,369.5
req_data[73],673.6,424.7,620.9,439.7,210.4,423.7,251.7,408.6
req_data[74],686.0,439.9,611.4,481.7,197.2,411.1,263.4,375.7
req_data[75],673.7,404.9,599.9,472.0,210.4,441.3,266.5,377.9
req_data[76],676.6,446.5,591.5,453.3,207.7,407.6,273.5,394.4
req_data[77],690.5,489.3,571.2,486.7,195.2,364.3,289.2,365.9
req_data[78],682.9,430.5,586.1,448.9,202.0,417.7,277.3,402.0
req_data[79],678.7,445.7,553.0,452.8,205.9,398.8,302.7,395.6
req_data[80],698.9,471.6,561.0,478.3,187.6,375.1,292.9,373.2
req_port,701.9,531.4,684.2,534.8,186.0,320.8,200.6,320.5
req_valid,714.6,430.5,692.9,537.7,174.8,425.5,195.0,319.3
rsp_data[0],663.0,492.8,699.1,472.2,184.2,346.7,83.3,349.4
rsp_data[1],620.0,458.1,650.3,439.9,224.0,378.7,198.5,379.4
rsp_data[2],577.8,393.8,604.7,358.2,252.4,418.6,227.1,444.4
rsp_data[3],579.0,443.2,618.7,401.5,249.5,378.7,206.1,407.1
rsp_data[4],676.4,498.5,698.1,487.4,171.2,326.6,84.9,336.2
rsp_data[5],643.8,457.1,693.0,479.3,194.2,382.5,159.6,356.6
rsp_data[6],688.0,514.1,697.9,481.4,169.8,333.9,103.0,339.3
rsp_data[7],689.1,521.9,708.1,500.4,90.9,314.3,80.9,332.1
rsp_data[8],680.8,515.9,686.4,506.4,164.2,331.5,160.8,314.4
rsp_data[9],691.2,533.9,683.4,493.8,159.8,311.6,166.0,329.5
rsp_data[10],686.9,504.6,697.4,487.9,163.2,344.7,155.3,349.5
rsp_data[11],683.3,514.2,678.2,495.2,168.9,337.3,176.8,338.7
rsp_data[12],712.9,543.5,714.0,493.1,93.8,308.9,148.9,341.2
rsp_data[13],685.7,539.2,709.0,496.3,183.6,325.4,157.1,354.0
rsp_data[14],680.3,478.1,689.9,487.5,184.8,378.0,168.0,360.3
rsp_data[15],665.2,470.7,685.8,483.6,194.4,382.6,163.1,354.7
rsp_data[16],684.7,479.1,694.8,507.1,171.8,362.8,171.0,329.3
rsp_data[17],690.5,491.4,700.7,492.4,184.7,363.5,164.9,360.8
rsp_data[18],654.5,475.9,681.3,466.1,205.4,372.2,182.3,378.9
rsp_data[19],660.9,479.5,699.6,474.9,197.2,370.0,167.4,364.6
rsp_data[20],668.6,450.5,700.3,479.4,202.3,401.4,166.0,369.3
rsp_data[21],667.4,507.4,705.7,498.3,197.7,352.8,155.7,348.4
rsp_data[22],657.5,484.6,707.3,459.3,204.1,367.4,170.2,392.5
rsp_data[23],628.3,436.8,689.5,454.9,227.3,409.2,184.9,385.0
rsp_data[24],633.5,472.8,698.1,496.0,218.7,373.4,180.5,351.7
rsp_data[25],625.4,473.3,695.7,487.6,226.0,369.9,177.1,357.3
rsp_data[26],654.9,466.3,703.1,463.9,206.6,385.2,178.7,383.6
rsp_data[27],650.0,517.6,708.9,501.2,207.6,342.9,104.0,348.6
rsp_data[28],671.3,486.8,722.4,508.8,187.6,375.2,87.5,338.9
rsp_data[29],653.7,477.7,720.4,474.6,198.1,371.9,85.3,367.5
rsp_data[30],610.4,391.6,688.5,499.4,237.0,446.6,184.8,346.3
rsp_data[31],631.9,432.0,698.6,460.6,220.6,409.7,171.5,372.7
rsp_data[32],628.7,468.2,693.0,494.4,223.4,384.5,178.5,355.9
rsp_data[33],623.2,484.0,707.5,520.5,232.1,372.8,168.9,331.4
rsp_data[34],611.1,403.7,699.8,393.1,235.1,426.0,170.8,431.5
rsp_data[35],647.2,450.4,704.8,414.8,208.6,394.1,96.2,415.1
rsp_data[36],615.2,390.5,702.0,458.6,226.6,438.3,101.3,378.0
rsp_data[37],664.6,509.4,733.9,440.8,194.8,343.9,74.0,392.7
rsp_data[38],615.7,377.2,693.3,464.5,240.3,463.6,183.2,377.8
rsp_data[39],666.4,377.6,723.9,442.4,194.8,446.3,87.9,394.3
rsp_data[40],656.8,471.9,733.0,441.8,194.4,372.6,70.4,388.5
rsp_data[41],640.0,464.7,737.6,435.0,208.4,371.8,69.4,398.3
rsp_data[42],600.9,448.5,702.6,409.0,244.2,393.0,98.4,418.1
rsp_data[43],625.8,459.5,707.3,447.5,237.6,394.2,97.5,387.4
rsp_data[44],630.8,450.6,702.0,409.7,227.6,397.6,99.8,418.8
rsp_data[45],601.0,430.5,708.8,431.4,251.3,410.8,100.8,407.2
rsp_data[46],623.1,434.1,702.4,436.0,241.7,410.3,169.5,394.5
rsp_data[47],643.8,457.0,715.0,519.7,223.4,393.9,93.5,323.2
rsp_data[48],629.6,462.2,714.2,443.4,223.9,382.0,86.5,380.0
rsp_data[49],644.6,454.9,715.1,434.3,227.2,392.2,96.0,397.0
rsp_data[50],629.2,405.9,702.8,417.4,232.1,438.3,170.2,416.8
rsp_data[51],639.8,446.8,718.9,488.2,225.9,399.2,91.8,350.3
rsp_data[52],625.4,467.0,733.6,446.7,240.0,378.4,75.8,391.5
rsp_data[53],608.0,462.6,716.0,422.3,230.3,365.7,82.0,407.5
rsp_data[54],662.1,501.6,739.5,470.1,206.8,354.7,73.5,366.6
rsp_data[55],627.6,365.9,696.7,402.3,231.7,463.5,177.6,432.9
rsp_data[56],627.8,461.9,700.3,513.7,237.4,384.5,171.9,330.6
rsp_data[57],652.6,452.6,726.0,460.7,228.9,393.0,81.7,378.8
rsp_data[58],603.1,439.8,691.9,382.8,243.0,399.7,174.1,441.0
rsp_data[59],604.5,437.6,687.1,403.8,241.8,379.6,174.4,429.3
rsp_data[60],598.5,400.5,677.5,445.6,242.1,420.5,178.8,380.5
rsp_data[61],626.5,432.4,692.3,476.9,235.8,411.7,181.1,366.1
rsp_data[62],595.1,374.2,689.8,462.5,246.5,443.7,174.4,376.7
rsp_data[63],642.1,460.7,703.4,501.4,225.1,397.3,172.6,348.4
rsp_data[64],593.9,427.6,672.7,476.7,271.7,423.7,197.5,365.2
rsp_data[65],637.6,466.4,704.7,449.6,217.1,380.6,101.7,386.9
rsp_port,344.0,142.3,350.6,148.7,154.2,345.3,132.4,367.5
rsp_valid,441.7,255.9,451.0,249.7,56.2,244.1,37.5,268.8
rsp_walk,418.7,224.4,428.9,215.9,75.7,273.7,77.4,297.6
rst_n,506.2,482.6,466.6,507.9,289.9,315.7,335.8,285.1
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,678.9,412.0,593.5,365.8,226.1,459.1,292.5,491.1
test_mode,,,,,,,,
